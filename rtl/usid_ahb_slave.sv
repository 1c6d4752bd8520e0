// AHB-Lite slave for the block's registers. AHB-domain registers answer with
// no wait state, pushes with one, and every refusal is a two-cycle ERROR. Counter
// reads and IRQ_CLEAR cross to the core through a four-phase handshake, with
// wait states until the acknowledge comes back.
module usid_ahb_slave
  import usid_pkg::*;
  import usid_top_pkg::*;
(
  input  logic          clk_ahb,
  input  logic          rst_n,
  input  logic          core_in_reset,

  // Bus
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // Update queue
  input  logic          queue_released,
  input  logic          queue_full,
  input  logic          queue_empty,
  output logic          queue_push,
  output update_entry_t queue_entry,

  // Core-domain access
  output logic          core_req,
  output logic [3:0]    core_select,
  input  logic          core_ack,
  input  logic [15:0]   core_value,

  // Interrupt
  input  logic          uncorr_flag,
  output logic          irq
);

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_LAST,
    SETTLE,
    REQUEST,
    ABORT,
    PUSH_DATA
  } state_t;

  typedef enum logic [2:0] {
    READ_ZERO,
    READ_ID,
    READ_STATUS,
    READ_DATA0,
    READ_DATA1,
    READ_CORE
  } read_t;

  state_t      state;
  read_t       read_select;
  logic        write_data0;
  logic        write_data1;
  logic [31:0] data0;
  logic [11:0] data1;
  logic [15:0] core_data;
  logic        ack_seen;
  logic        flag_seen;

  logic        take;
  logic [9:0]  word;
  logic        is_counter;
  logic        bad_table;

  read_t       next_read;
  logic        next_error;
  logic        next_core;
  logic        next_data0;
  logic        next_data1;
  logic        next_push;

  logic        unused_bits;

  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0]};

  usid_sync u_ack_sync (
    .clk(clk_ahb),
    .d(core_ack),
    .q(ack_seen)
  );

  usid_sync u_flag_sync (
    .clk(clk_ahb),
    .d(uncorr_flag),
    .q(flag_seen)
  );

  // Address phase decode
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_haddr[11:2];
  assign is_counter = (word >= REG_COUNTER_FIRST) && (word <= REG_COUNTER_LAST);

  always_comb begin
    next_read = READ_ZERO;
    next_error = 1'b0;
    next_core = 1'b0;
    next_data0 = 1'b0;
    next_data1 = 1'b0;
    next_push = 1'b0;

    case (word)
      REG_ID: begin
        next_error = ahb_hwrite;
        next_read = READ_ID;
      end
      REG_STATUS: begin
        next_error = ahb_hwrite;
        next_read = READ_STATUS;
      end
      REG_UPD_DATA0: begin
        next_data0 = ahb_hwrite;
        next_read = READ_DATA0;
      end
      REG_UPD_DATA1: begin
        next_data1 = ahb_hwrite;
        next_read = READ_DATA1;
      end
      REG_UPD_PUSH: begin
        next_error = ahb_hwrite && (queue_full || core_in_reset || !queue_released);
        next_push = ahb_hwrite && !next_error;
      end
      REG_IRQ_CLEAR: begin
        next_error = ahb_hwrite && core_in_reset;
        next_core = ahb_hwrite && !core_in_reset;
      end
      default: begin
        if (is_counter) begin
          next_error = ahb_hwrite || core_in_reset;
          next_core = !next_error;
          next_read = READ_CORE;
        end else begin
          next_error = 1'b1;
        end
      end
    endcase
  end

  // The table code only arrives with the write data. A push therefore takes
  // one wait state, in which the code is checked, so that no input reaches
  // hreadyout or hresp through logic.
  assign bad_table = ahb_hwdata[14] && (ahb_hwdata[13] || ahb_hwdata[12]);

  // Push
  assign queue_push = state == PUSH_DATA && !bad_table;
  assign queue_entry = '{
    raw: ahb_hwdata[16],
    table_code: ahb_hwdata[14:12],
    index: ahb_hwdata[9:0],
    data: {data1, data0}
  };

  // Transfer state
  always_ff @(posedge clk_ahb) begin
    if (!rst_n) begin
      state <= READY;
      read_select <= READ_ZERO;
      write_data0 <= 1'b0;
      write_data1 <= 1'b0;
      core_req <= 1'b0;
      core_select <= '0;
      data0 <= '0;
      data1 <= '0;
    end else begin
      if (write_data0) begin
        data0 <= ahb_hwdata;
      end
      if (write_data1) begin
        data1 <= ahb_hwdata[11:0];
      end

      write_data0 <= 1'b0;
      write_data1 <= 1'b0;

      case (state)
        READY,
        ERROR_LAST: begin
          if (take) begin
            read_select <= next_read;
            if (next_error) begin
              state <= ERROR_FIRST;
            end else if (next_core) begin
              state <= SETTLE;
              core_select <= word[3:0];
            end else if (next_push) begin
              state <= PUSH_DATA;
            end else begin
              state <= READY;
              write_data0 <= next_data0;
              write_data1 <= next_data1;
            end
          end else begin
            state <= READY;
            read_select <= READ_ZERO;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end

        PUSH_DATA: begin
          if (bad_table) begin
            state <= ERROR_FIRST;
          end else begin
            state <= READY;
          end
        end

        // Wait for the previous acknowledge to drop before a new request
        SETTLE: begin
          if (core_in_reset) begin
            state <= ABORT;
          end else if (!ack_seen) begin
            core_req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack_seen) begin
            core_req <= 1'b0;
            state <= READY;
          end else if (core_in_reset) begin
            core_req <= 1'b0;
            state <= ABORT;
          end
        end

        ABORT: begin
          if (!ack_seen) begin
            state <= ERROR_FIRST;
          end
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // Core value, stable while the acknowledge is high
  always_ff @(posedge clk_ahb) begin
    if (state == REQUEST && ack_seen) begin
      core_data <= core_value;
    end
  end

  // Interrupt
  always_ff @(posedge clk_ahb) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= flag_seen;
    end
  end

  // Response
  assign ahb_hreadyout = rst_n && (state == READY || state == ERROR_LAST);
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST;

  always_comb begin
    case (read_select)
      READ_ID: ahb_hrdata = {ID_MAGIC, 8'h00, 8'(NUM_RANGES)};
      READ_STATUS: ahb_hrdata = {28'd0, irq, core_in_reset, queue_empty, queue_full};
      READ_DATA0: ahb_hrdata = data0;
      READ_DATA1: ahb_hrdata = {20'd0, data1};
      READ_CORE: ahb_hrdata = {16'd0, core_data};
      default: ahb_hrdata = '0;
    endcase
  end

endmodule

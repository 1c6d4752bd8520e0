// Update sequencer. It takes one entry from the queue, asks the parser for an
// idle slot with a one-cycle bubble_req, and puts the encoded command on the
// update bus in the cycle after the grant register. One request at most is
// outstanding. Requests are at least 16 cycles apart, so updates take at most
// one slot in 16, and a request comes at least four cycles after the grant
// before it (the pop of the next entry), so two commands reach the partitions
// at least four cycles apart and never share a stage of their update lines.
module usid_sequencer
  import usid_pkg::*;
  import usid_top_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  // Update queue
  input  logic                     queue_ready,
  input  update_entry_t            queue_entry,
  output logic                     queue_pop,

  // Slot handshake
  output logic                     bubble_req,
  input  logic                     bubble_gnt,

  // Update bus
  output logic                     upd_valid,
  output logic [2:0]               upd_table,
  output logic [9:0]               upd_index,
  output logic [UPD_DATA_BITS-1:0] upd_data
);

  localparam logic [3:0] GAP_CYCLES = 4'd15;

  update_entry_t                held;
  logic                         held_valid;
  logic                         pending;
  logic                         grant;
  logic                         accept;
  logic [3:0]                   gap;
  logic [ACTION_CODE_BITS-1:0]  action_code;
  logic [MEMBER_CODE_BITS-1:0]  member_code;
  logic [UPD_DATA_BITS-1:0]     encoded;
  logic [UPD_DATA_BITS-1:0]     encoded_held;

  // Grant register, no logic from the pin
  always_ff @(posedge clk_core) begin
    grant <= bubble_gnt;
  end

  // A grant answers the request from the cycle of the bubble_req pulse on.
  // One sampled before the pulse meets the pulse cycle in the grant
  // register, and is ignored.
  assign accept = pending && !bubble_req && grant;

  // Entry taken from the queue. The holding register follows the head of
  // the queue until it holds an entry, so that its enable does not wait for
  // the pointer compare. What it holds before the pop is never used.
  assign queue_pop = rst_n && queue_ready && !held_valid;

  always_ff @(posedge clk_core) begin
    if (!held_valid) begin
      held <= queue_entry;
    end
  end

  // Request and grant
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      pending <= 1'b0;
      bubble_req <= 1'b0;
      gap <= '0;
    end else begin
      bubble_req <= 1'b0;

      if (gap != '0) begin
        gap <= gap - 1'b1;
      end

      if (queue_pop) begin
        held_valid <= 1'b1;
      end

      // The gap counts from the request, so that with the earliest grant
      // the next request comes 16 cycles after this one
      if (held_valid && !pending && gap == '0) begin
        bubble_req <= 1'b1;
        pending <= 1'b1;
        gap <= GAP_CYCLES;
      end

      if (accept) begin
        pending <= 1'b0;
        held_valid <= 1'b0;
      end
    end
  end

  // Check bits
  usid_secded_enc #(
    .DATA_BITS(ACTION_DATA_BITS)
  ) u_action_enc (
    .data(held.data[ACTION_DATA_BITS-1:0]),
    .code(action_code)
  );

  usid_secded_enc #(
    .DATA_BITS(MEMBER_DATA_BITS)
  ) u_member_enc (
    .data(held.data[MEMBER_DATA_BITS-1:0]),
    .code(member_code)
  );

  always_comb begin
    encoded = held.data;
    if (!held.raw) begin
      case (held.table_code)
        TABLE_LOCAL,
        TABLE_WIDE: encoded = UPD_DATA_BITS'(action_code);
        TABLE_MEMBER: encoded = UPD_DATA_BITS'(member_code);
        default: encoded = held.data;
      endcase
    end
  end

  // The encoder takes most of a cycle, so its result is registered once
  // before the update bus. An entry is accepted three cycles after its pop at
  // the earliest, when this register already holds it.
  always_ff @(posedge clk_core) begin
    encoded_held <= encoded;
  end

  // Update bus register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      upd_table <= held.table_code;
      upd_index <= held.index;
      upd_data <= encoded_held;
    end
  end

endmodule

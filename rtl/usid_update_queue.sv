// Eight-entry asynchronous queue from the AHB domain to the core domain. The
// entries sit in flops written on clk_ahb and are read on clk_core straight
// from the slot that the read pointer selects. Both pointers are Gray coded
// and cross through usid_sync, and each half has its own reset.
module usid_update_queue
  import usid_top_pkg::*;
(
  // AHB side
  input  logic          clk_ahb,
  input  logic          ahb_rst_n,
  input  logic          push,
  input  update_entry_t push_entry,
  output logic          full,
  output logic          empty,

  // Core side
  input  logic          clk_core,
  input  logic          core_rst_n,
  input  logic          pop,
  output logic          ready,
  output update_entry_t entry
);

  localparam int ADDR_BITS = 3;
  localparam int DEPTH = 2 ** ADDR_BITS;

  update_entry_t storage [DEPTH];

  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_gray_seen;
  logic               push_accepted;

  logic [ADDR_BITS:0] read_bin;
  logic [ADDR_BITS:0] read_bin_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0] write_gray_seen;
  logic               pop_accepted;

  // Write side
  assign push_accepted = push && !full && ahb_rst_n;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge clk_ahb) begin
    if (!ahb_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push_accepted) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (push_accepted) begin
      storage[write_bin[ADDR_BITS-1:0]] <= push_entry;
    end
  end

  usid_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_read_gray_sync (
    .clk(clk_ahb),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign read_gray_seen = ahb_rst_n ? read_gray_sync : '0;
  assign full = (write_gray == {~read_gray_seen[ADDR_BITS:ADDR_BITS-1], read_gray_seen[ADDR_BITS-2:0]});
  assign empty = (write_gray == read_gray_seen);

  // Read side
  usid_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_write_gray_sync (
    .clk(clk_core),
    .d(write_gray),
    .q(write_gray_sync)
  );

  assign write_gray_seen = core_rst_n ? write_gray_sync : '0;
  assign ready = core_rst_n && (read_gray != write_gray_seen);
  assign pop_accepted = pop && ready;
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop_accepted) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign entry = storage[read_bin[ADDR_BITS-1:0]];

endmodule

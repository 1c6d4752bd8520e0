// Micro-SID ranges. Each range is held in flip-flops and compared with the
// active micro-SID in front of S4, one lo/hi pair per range. In the next
// cycle the lowest range that matched gives the table kind and offset for the
// S5 index. We store a local range's offset as (base - lo) mod 1024 when it is
// written, so that S5 needs a single add.
module usid_range_classifier
  import usid_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        write,
  input  logic [RANGE_INDEX_BITS-1:0] index,
  input  logic [UPD_DATA_BITS-1:0]    entry,
  input  logic [15:0]                 usid,
  output logic                        hit,
  output logic                        wide,
  output logic [9:0]                  offset
);

  typedef struct packed {
    logic        wide;
    logic [9:0]  offset;
    logic [15:0] hi;
    logic [15:0] lo;
  } range_t;

  logic [9:0]            entry_base;
  range_t                entry_in;
  logic [NUM_RANGES-1:0] select;
  logic [NUM_RANGES-1:0] valid;
  range_t                ranges [NUM_RANGES];
  logic [NUM_RANGES-1:0] compare;
  logic [NUM_RANGES-1:0] match;
  logic [NUM_RANGES-1:0] first;

  // Entry as stored
  assign entry_base = entry[41:32];
  assign entry_in.wide = entry[42];
  assign entry_in.offset = entry[42] ? entry_base : entry_base - entry[9:0];
  assign entry_in.hi = entry[31:16];
  assign entry_in.lo = entry[15:0];

  // Range entries
  for (genvar r = 0; r < NUM_RANGES; r++) begin : g_range
    assign select[r] = write && index == RANGE_INDEX_BITS'(r);

    usid_pipe_stage #(
      .WIDTH($bits(range_t))
    ) u_entry (
      .clk(clk),
      .enable(select[r]),
      .scan_en(scan_en),
      .d(entry_in),
      .q(ranges[r])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int r = 0; r < NUM_RANGES; r++) begin
        if (select[r]) begin
          valid[r] <= entry[43];
        end
      end
    end
  end

  // Compare, S4
  always_comb begin
    for (int r = 0; r < NUM_RANGES; r++) begin
      compare[r] = valid[r] && usid >= ranges[r].lo && usid <= ranges[r].hi;
    end
  end

  always_ff @(posedge clk) begin
    match <= compare;
  end

  // Lowest match
  assign first = match & ~(match - 1'b1);
  assign hit = |match;

  always_comb begin
    wide = 1'b0;
    offset = '0;
    for (int r = 0; r < NUM_RANGES; r++) begin
      wide = wide | (first[r] & ranges[r].wide);
      offset = offset | ({10{first[r]}} & ranges[r].offset);
    end
  end

endmodule

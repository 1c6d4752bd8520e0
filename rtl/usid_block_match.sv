// Four local blocks and their S4 match register
module usid_block_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [1:0]  index,
  input  logic [32:0] entry,
  input  logic [31:0] prefix,
  output logic        hit
);

  localparam int BLOCKS = 4;

  logic [BLOCKS-1:0] select;
  logic [BLOCKS-1:0] valid;
  logic [BLOCKS-1:0] compare;
  logic [31:0]       block [BLOCKS];

  // Block entries
  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    assign select[b] = write && index == 2'(b);

    usid_pipe_stage #(
      .WIDTH(32)
    ) u_prefix (
      .clk(clk),
      .enable(select[b]),
      .scan_en(scan_en),
      .d(entry[31:0]),
      .q(block[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (select[b]) begin
          valid[b] <= entry[32];
        end
      end
    end
  end

  // Match, S4
  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      compare[b] = valid[b] && prefix == block[b];
    end
  end

  always_ff @(posedge clk) begin
    hit <= |compare;
  end

endmodule

// Reset synchronizer. Assertion and release are both taken on the clock, so
// that every synchronous flop downstream sees the reset at the same edge.
module usid_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_in_n};
  end

  assign rst_out_n = chain[STAGES-1];

endmodule

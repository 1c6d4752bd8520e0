// Core side of the AHB handshake: one action and one acknowledge per request
module usid_core_access
  import usid_top_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,

  // From the AHB domain, select stable while req is high
  input  logic             req,
  input  logic [3:0]       select,
  output logic             ack,
  output logic [15:0]      value,

  input  logic [7:0][15:0] counts,
  output logic             irq_clear
);

  logic req_seen;
  logic fire;

  usid_sync u_req_sync (
    .clk(clk_core),
    .d(req),
    .q(req_seen)
  );

  assign fire = rst_n && req_seen && !ack;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  // Holding register, read by the AHB side while ack is high
  always_ff @(posedge clk_core) begin
    if (fire && select[3]) begin
      value <= counts[select[2:0]];
    end
  end

  assign irq_clear = fire && select == CORE_IRQ_CLEAR;

endmodule

// Action table macro: chip enable held low in shift mode and while the
// partition's macro hold is set (usid_macro_hold), read data registered
module usid_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_hold,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic [33:0] macro_out;

  fakeram7_256x34 u_macro (
    .clk(clk),
    .ce_in(ce & ~scan_en & ~ce_hold),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_out)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_out;
  end

endmodule

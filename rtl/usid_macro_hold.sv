// Chip enable hold for a partition's SRAM macros. Shift mode leaves the
// access registers, the update line and the reset registers in front of them
// with arbitrary contents, which the first edges after scan_en falls would
// write into the macros. The hold is set in shift mode and cleared only once
// the core reset that follows it is released at the partition's reset pin,
// when every register that drives a macro has been through that reset. Its
// flops stay out of the scan chains, and shift mode forces every one of
// them, so no shifted data reaches them. The top's reset driver register is
// itself arbitrary for the first edge after shift mode, so a reset counts
// only once the pin is sampled low at two edges in a row.
module usid_macro_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic hold
);

  logic rst_pin_n;
  logic rst_low;
  logic armed;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      rst_pin_n <= 1'b1;
      rst_low <= 1'b0;
      armed <= 1'b0;
      hold <= 1'b1;
    end else begin
      rst_pin_n <= rst_n;
      rst_low <= !rst_pin_n;
      if (rst_low && !rst_pin_n) begin
        armed <= 1'b1;
      end
      if (armed && rst_pin_n) begin
        hold <= 1'b0;
      end
    end
  end

endmodule

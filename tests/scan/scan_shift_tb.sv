// Scan shift through every chain of one level, scan_en held high
`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int MIN_COMPARED = 64;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic pattern [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES + 1];
  bit finished [2];

  // Design, functional inputs left floating
`ifdef LEVEL_TOP
  usid_top dut (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(1'b1),
    .rst_ahb_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `LEVEL dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Both clocks at 100 MHz, clk_ahb a quarter period behind
  initial forever #(PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) clk_ahb = !clk_ahb;
  end

  // Patterns
  initial begin
    logic [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (i + 1));
      for (int k = 0; k <= CYCLES; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][k] = state[0];
      end
      scan_in[i] = pattern[i][0];
    end
  end

  // Sample k is taken after k rising edges of the chain's clock, then bit k goes in
  task automatic shift(input bit domain);
    for (int k = 1; k <= CYCLES; k++) begin
      if (domain) @(negedge clk_ahb);
      else @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        if (AHB[i] == domain) begin
          observed[i][k] = scan_out[i];
          scan_in[i] = pattern[i][k];
        end
      end
    end
    finished[domain] = 1'b1;
  endtask

  initial shift(1'b0);
  initial shift(1'b1);

  // The smallest delay at which scan_out repeats scan_in for the rest of the run
  function automatic int delay_of(int i, bit invert);
    for (int d = 1; d <= CYCLES - MIN_COMPARED + 1; d++) begin
      bit same = 1'b1;
      for (int k = d; k <= CYCLES && same; k++) begin
        same = observed[i][k] === (pattern[i][k - d] ^ invert);
      end
      if (same) begin
        return d;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int measured;
    bit invert;
    bit pass;
    failed = 0;
    wait (finished[0] && finished[1]);
    for (int i = 0; i < CHAINS; i++) begin
      invert = INVERT[i];
      measured = delay_of(i, invert);
      if (measured < 0) begin
        invert = !invert;
        measured = delay_of(i, invert);
      end
      pass = measured == LENGTH[i] && LENGTH[i] > 0 && invert == INVERT[i];
      failed += !pass;
      $display("scan chain %0d %s measured %s expected %0d inverted %s expected %0d %s", i,
               AHB[i] ? "clk_ahb" : "clk_core", measured < 0 ? "none" : $sformatf("%0d", measured),
               LENGTH[i], measured < 0 ? "-" : $sformatf("%0d", invert), INVERT[i], pass ? "PASS" : "FAIL");
    end
    $display("scan result %s chains %0d failed %0d cycles %0d", failed ? "FAIL" : "PASS", CHAINS, failed, CYCLES);
    if (failed) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule

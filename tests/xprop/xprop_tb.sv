// Control outputs of usid_top known after both resets, from an unknown start
`timescale 1ns/1ps

module xprop_tb;

  localparam int DST_BITS = 128;
  localparam int KEY_BITS = 188;
  localparam int META_BITS = 16;
  localparam real CORE_PERIOD = 0.889;
  localparam real AHB_PERIOD = 2.0;

  // The specification's minimum reset of 16 cycles of the slower clock
  localparam int RESET_CYCLES = 16;

  // 12 clk_core edges of synchronizer and delay, then the top's reset register and the
  // partitions' port registers; tb/README.rst's window ends on edge 15
  localparam int RESET_DELAY = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  logic [3:0] hdr_valid = '0;
  logic [3:0][DST_BITS-1:0] hdr_dst;
  logic [3:0][KEY_BITS-1:0] hdr_key;
  logic [3:0][META_BITS-1:0] hdr_meta;
  logic bubble_gnt = 1'b0;

  wire bubble_req;
  wire [3:0] res_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [31:0] ahb_hrdata;
  wire [49:0] scan_out;

  // Design, every input defined from time 0
  usid_top dut (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n),
    .rst_ahb_n(rst_ahb_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_dst(hdr_dst[0]),
    .hdr0_key(hdr_key[0]),
    .hdr0_meta(hdr_meta[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_dst(hdr_dst[1]),
    .hdr1_key(hdr_key[1]),
    .hdr1_meta(hdr_meta[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_dst(hdr_dst[2]),
    .hdr2_key(hdr_key[2]),
    .hdr2_meta(hdr_meta[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_dst(hdr_dst[3]),
    .hdr3_key(hdr_key[3]),
    .hdr3_meta(hdr_meta[3]),
    .bubble_req(bubble_req),
    .bubble_gnt(bubble_gnt),
    .res0_valid(res_valid[0]),
    .res0_kind(),
    .res0_dst(),
    .res0_meta(),
    .res0_arg(),
    .res0_err(),
    .res1_valid(res_valid[1]),
    .res1_kind(),
    .res1_dst(),
    .res1_meta(),
    .res1_arg(),
    .res1_err(),
    .res2_valid(res_valid[2]),
    .res2_kind(),
    .res2_dst(),
    .res2_meta(),
    .res2_arg(),
    .res2_err(),
    .res3_valid(res_valid[3]),
    .res3_kind(),
    .res3_dst(),
    .res3_meta(),
    .res3_arg(),
    .res3_err(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h000),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(50'b0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    #(0.1);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(0.73);
    forever #(AHB_PERIOD / 2.0) clk_ahb = !clk_ahb;
  end

  // Both resets together, released between clk_ahb edges
  realtime released_at = 0;
  realtime check_from = 0;
  int released_core_cycle = -1;
  int released_ahb_cycle = -1;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_ahb);
    @(negedge clk_ahb);
    #(0.3);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    released_at = $realtime;
  end

  // Idle header traffic: new data every cycle and, after the resets, one valid header in
  // eight. A grant in one cycle in 32 comes with no request outstanding, which the
  // specification allows and the sequencer must ignore.
  function automatic logic [KEY_BITS-1:0] random_bits();
    logic [KEY_BITS-1:0] bits;
    for (int i = 0; i < KEY_BITS; i += 32) begin
      bits = {bits, $urandom()};
    end
    return bits;
  endfunction

  initial begin
    forever begin
      for (int k = 0; k < 4; k++) begin
        hdr_dst[k] = random_bits();
        hdr_key[k] = random_bits();
        hdr_meta[k] = $urandom();
        hdr_valid[k] = released_at > 0 && $urandom_range(7) == 0;
      end
      bubble_gnt = released_at > 0 && $urandom_range(31) == 0;
      @(negedge clk_core);
    end
  end

  // Checks on both edges of each output's own clock
  string names [8] = '{"bubble_req", "res0_valid", "res1_valid", "res2_valid", "res3_valid",
                       "ahb_hreadyout", "ahb_hresp", "irq"};
  wire [7:0] outputs = {irq, ahb_hresp, ahb_hreadyout, res_valid, bubble_req};
  int first_known [8] = '{default: -1};
  realtime first_known_at [8];
  int cycles [2];
  int checked [2];
  int unknown = 0;
  bit checking = 1'b0;
  bit done = 1'b0;

  task automatic sample(input bit ahb);
    for (int j = ahb ? 5 : 0; j < (ahb ? 8 : 5); j++) begin
      if (!$isunknown(outputs[j]) && first_known[j] < 0) begin
        first_known[j] = cycles[ahb];
        first_known_at[j] = $realtime;
      end
      if (checking && $isunknown(outputs[j])) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("xprop unknown %s at %0.3f ns value %b", names[j], $realtime, outputs[j]);
        end
      end
    end
    checked[ahb] += checking;
  endtask

  always @(posedge clk_core) begin
    cycles[0]++;
    if (released_at > 0 && released_core_cycle < 0) begin
      released_core_cycle = cycles[0] - 1;
    end
    if (released_core_cycle >= 0 && cycles[0] - released_core_cycle == RESET_DELAY) begin
      checking = 1'b1;
      check_from = $realtime;
    end
    if (released_core_cycle >= 0 && cycles[0] - released_core_cycle == RESET_DELAY + CHECK_CYCLES) begin
      checking = 1'b0;
      done = 1'b1;
    end
    sample(1'b0);
  end

  always @(posedge clk_ahb) begin
    cycles[1]++;
    if (released_at > 0 && released_ahb_cycle < 0) begin
      released_ahb_cycle = cycles[1] - 1;
    end
    sample(1'b1);
  end

  always @(negedge clk_core) sample(1'b0);
  always @(negedge clk_ahb) sample(1'b1);

  // Report
  initial begin
    wait (done);
    for (int j = 0; j < 8; j++) begin
      if (first_known[j] < 0) begin
        $display("xprop first_known %s %s never", names[j], j < 5 ? "clk_core" : "clk_ahb");
      end else begin
        $display("xprop first_known %s %s cycle %0d at %0.3f ns", names[j], j < 5 ? "clk_core" : "clk_ahb",
                 first_known[j], first_known_at[j]);
      end
    end
    $display("xprop released clk_core cycle %0d clk_ahb cycle %0d at %0.3f ns, checked from %0.3f ns",
             released_core_cycle, released_ahb_cycle, released_at, check_from);
    $display("xprop result %s unknown %0d checked clk_core %0d clk_ahb %0d", unknown ? "FAIL" : "PASS",
             unknown, checked[0], checked[1]);
    if (unknown) begin
      $error("%0d unknown control outputs after reset", unknown);
    end
    $finish;
  end

endmodule

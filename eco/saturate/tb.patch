--- a/tb/usid_tb.sv
+++ b/tb/usid_tb.sv
@@ -11,6 +11,8 @@
   localparam int SHIFT_PERIOD_PS = 10000;
   localparam int RESET_MIN_CYCLES = 16;
   localparam int SCAN_EN_HOLD = 10;
+  localparam real WATCHDOG_NS = 30000.0;
+  localparam real SATURATE_WATCHDOG_NS = 100000.0;
 
   // Allowed windows
   localparam int RESET_EDGE_FIRST = 12;
@@ -222,9 +224,17 @@
                      r.valid, r.kind, r.dst, r.meta, r.arg, r.err);
   endfunction
 
+  // The saturate run takes about 60 us, the others well under 30 us. The
+  // plusarg is read here again because test_name is not yet set at time 0.
   initial begin
-    #(30000.0);
-    fail("watchdog: the run did not finish in 30 us");
+    string name;
+    real limit;
+    limit = WATCHDOG_NS;
+    if ($value$plusargs("test=%s", name) && name == "saturate") begin
+      limit = SATURATE_WATCHDOG_NS;
+    end
+    #(limit);
+    fail($sformatf("watchdog: the run did not finish in %0d us", int'(limit / 1000.0)));
     $display("BENCH FAIL %s: watchdog", test_name);
     $finish;
   end
@@ -1089,6 +1099,7 @@
     int low;
     int high;
     int counter;
+    bit outside;
     logic [31:0] expect_id;
     bit core_access;
 
@@ -1242,7 +1253,12 @@
       default: begin
         counter = (offset - REG_COUNTERS) / 4;
         model.counter_bounds(counter, first_cycle, cycle, low, high);
-        if (rdata[31:16] !== '0 || ((rdata[15:0] - low) & 16'hFFFF) > high - low) begin
+        if (counter_saturates(counter)) begin
+          outside = int'(rdata[15:0]) < low || int'(rdata[15:0]) > high;
+        end else begin
+          outside = ((rdata[15:0] - low) & 16'hFFFF) > high - low;
+        end
+        if (rdata[31:16] !== '0 || outside) begin
           fail($sformatf("counter 0x%03h: expected %0d to %0d, seen %0d", offset, low, high, rdata));
         end
       end
@@ -1563,7 +1579,7 @@
     S_POWER_UP, S_UPDATE, S_PUSH, S_SETTLE, S_WAIT, S_QUEUE_IDLE, S_AHB, S_POST,
     S_WAIT_POSTED, S_AHB_SETTLE, S_COUNTERS, S_SET, S_CALL, S_POOL_LOCAL, S_POOL_WIDE,
     S_DELAY_NS, S_CORE_FALL, S_CORE_RISE, S_AHB_FALL, S_AHB_RISE, S_SERVED, S_SCAN, S_CATCH,
-    S_BOTH_RESETS, S_CLOCKS, S_RESET_PUSH
+    S_BOTH_RESETS, S_CLOCKS, S_RESET_PUSH, S_STREAM
   } step_kind_t;
 
   typedef enum int {
@@ -1701,6 +1717,16 @@
     steps.push_back(s);
   endfunction
 
+  // Directed headers for a number of cycles. Nibble k of the selection is
+  // pipe k's pool entry plus one, or 0 for an idle pipe.
+  function automatic void plan_stream(logic [15:0] selection, int cycles);
+    step_t s;
+    s = blank(S_STREAM);
+    s.value = 32'(selection);
+    s.number = cycles;
+    steps.push_back(s);
+  endfunction
+
   function automatic void answer_check(step_t s, bit resp, logic [31:0] rdata);
     if (s.answer != 2 && resp != 1'(s.answer)) begin
       fail($sformatf("AHB %s 0x%03h answered %s: %s", s.write ? "write" : "read", s.addr,
@@ -1736,6 +1762,7 @@
     int refusals;
     real ahb_edge;
     real lag;
+    int entry;
 
     while (steps.size() > 0) begin
       s = steps.pop_front();
@@ -1921,6 +1948,26 @@
             shift_grant_due = -1;
           end
         end
+        // Every pipe gets one header a cycle, so the pipes stay in step and
+        // their events of one cycle are counted together
+        S_STREAM: begin
+          for (int i = 0; i < s.number; i++) begin
+            for (int k = 0; k < 4; k++) begin
+              // The pool index goes through entry because, indexed with the
+              // part-select itself, Verilator 5.046 read empty templates for
+              // pipes 0 to 2
+              entry = int'(s.value[4 * k +: 4]);
+              if (entry == 0) begin
+                add_directed(k, random_dst(), 16'($urandom()), 0);
+              end else begin
+                directed[k].push_back(make_header(pool[entry - 1]));
+              end
+            end
+          end
+          while (directed[0].size() > 0) begin
+            @(negedge clk_core);
+          end
+        end
         S_SERVED: begin
           // A push and a counter read, back to back, until the push is served
           served = 0;
@@ -3368,6 +3415,139 @@
   endfunction
 
   //--------------------------------------------------------------------------
+  // Saturating counters
+  //--------------------------------------------------------------------------
+
+  // The run's lookups, in pool order from entry 1: a corrected local
+  // cross-connect to a corrected member, a corrected wide cross-connect to
+  // an uncorrectable member, an uncorrectable local word and an
+  // uncorrectable wide word. The cross-connects have count 1, so every key
+  // reads the same member.
+  localparam int SATURATE_ENTRY = 110;
+  localparam int SATURATE_MEMBER = 500;
+  localparam logic [15:0] SATURATE_USID = 16'h7100;
+  localparam logic [15:0] SATURATE_WIDE_USID = 16'hF700;
+  localparam int FILL_CYCLES = 16383;
+  localparam int HOLD_CYCLES = 8;
+
+  function automatic string counter_name(int counter);
+    string names [NUM_COUNTERS];
+    names = '{"CNT_LOCAL_CORR", "CNT_LOCAL_UNCORR", "CNT_WIDE_CORR", "CNT_WIDE_UNCORR",
+              "CNT_MEMBER_CORR", "CNT_MEMBER_UNCORR", "CNT_PROTOCOL", "CNT_UPDATES"};
+    return names[counter];
+  endfunction
+
+  // A counter read that must return exactly this value
+  function automatic void plan_count(int counter, int value, string note);
+    plan_ahb(0, REG_COUNTERS + 12'(4 * counter), 0, 0, 32'hFFFF_FFFF, 32'(value),
+             $sformatf("%s %s", counter_name(counter), note));
+  endfunction
+
+  function automatic logic [15:0] on_pipes(int entry, logic [3:0] pipes);
+    logic [15:0] selection;
+    selection = '0;
+    for (int k = 0; k < 4; k++) begin
+      if (pipes[k]) begin
+        selection[4 * k +: 4] = 4'(entry);
+      end
+    end
+    return selection;
+  endfunction
+
+  // Blocks and ranges, which the core reset clears
+  function automatic void plan_saturate_ranges();
+    plan_update(TABLE_BLOCK, 0, block_word(1, BLOCK_A));
+    plan_update(TABLE_BLOCK, 1, block_word(1, BLOCK_B));
+    plan_update(TABLE_RANGE, 0, range_word(1, 0, SATURATE_ENTRY, SATURATE_USID, SATURATE_USID + 16'd1));
+    plan_update(TABLE_RANGE, 1, range_word(1, 1, SATURATE_ENTRY, SATURATE_WIDE_USID, SATURATE_WIDE_USID));
+    plan(S_SETTLE);
+  endfunction
+
+  function automatic void plan_saturate_tables();
+    plan_update(TABLE_MEMBER, SATURATE_MEMBER, flipped_member(member_value(SATURATE_MEMBER), 13, -1), 1);
+    plan_update(TABLE_MEMBER, SATURATE_MEMBER + 1, flipped_member(member_value(SATURATE_MEMBER + 1), 4, 22), 1);
+    plan_update(TABLE_LOCAL, SATURATE_ENTRY,
+                flipped_action(action_word(1, 2'd2, xconnect_param(1, SATURATE_MEMBER)), 9, -1, -1), 1);
+    plan_update(TABLE_LOCAL, SATURATE_ENTRY + 1, flipped_action(action_word(1, 2'd0, 21'h007111), 3, 20, -1), 1);
+    plan_update(TABLE_WIDE, SATURATE_ENTRY,
+                flipped_action(action_word(1, 2'd2, xconnect_param(1, SATURATE_MEMBER + 1)), 27, -1, -1), 1);
+    plan_update(TABLE_WIDE, SATURATE_ENTRY + 1, flipped_action(action_word(1, 2'd1, 21'h00F711), 0, 33, -1), 1);
+    plan_saturate_ranges();
+    plan_call(CALL_POOL_CLEAR);
+    plan_pool(0, BLOCK_A, SATURATE_USID);
+    plan_pool(1, BLOCK_B, SATURATE_WIDE_USID, 16'h0000);
+    plan_pool(0, BLOCK_A, SATURATE_USID + 16'd1);
+    plan_pool(1, BLOCK_B, SATURATE_WIDE_USID, 16'h0001);
+  endfunction
+
+  // All four pipes bring the counters to 65,532, the pipes in short_pipes
+  // add one event each, and those in cross_pipes then pass the limit in one
+  // cycle. The counters are read before and after that cycle, and again
+  // after more events.
+  function automatic void plan_saturate_pass(int entry, int counters [$], logic [3:0] short_pipes, logic [3:0] cross_pipes);
+    int count;
+    plan_stream(on_pipes(entry, 4'b1111), FILL_CYCLES);
+    count = 4 * FILL_CYCLES;
+    if (short_pipes != 0) begin
+      plan_stream(on_pipes(entry, short_pipes), 1);
+      count += $countones(short_pipes);
+    end
+    plan(S_WAIT, 40);
+    foreach (counters[i]) begin
+      plan_count(counters[i], count, "short of the limit");
+    end
+
+    plan_stream(on_pipes(entry, cross_pipes), 1);
+    plan(S_WAIT, 40);
+    foreach (counters[i]) begin
+      plan_count(counters[i], COUNTER_MAX, $sformatf("after %0d + %0d events", count, $countones(cross_pipes)));
+    end
+
+    plan_stream(on_pipes(entry, 4'b1111), HOLD_CYCLES);
+    plan(S_WAIT, 40);
+    foreach (counters[i]) begin
+      plan_count(counters[i], COUNTER_MAX, "after more events at the limit");
+    end
+  endfunction
+
+  function automatic void plan_saturate();
+    plan_saturate_tables();
+
+    // The limit is passed as 65,533 + 4, 65,534 + 2, 65,535 + 1 and 65,532 + 4
+    plan_saturate_pass(1, '{CNT_LOCAL_CORR, CNT_MEMBER_CORR}, 4'b0001, 4'b1111);
+    plan_saturate_pass(2, '{CNT_WIDE_CORR, CNT_MEMBER_UNCORR}, 4'b0011, 4'b1100);
+    plan_saturate_pass(3, '{CNT_LOCAL_UNCORR}, 4'b0111, 4'b1000);
+    plan_saturate_pass(4, '{CNT_WIDE_UNCORR}, 4'b0000, 4'b1111);
+
+    // Every pipe on a different lookup, with all six read meanwhile
+    for (int i = 0; i < CNT_PROTOCOL; i++) begin
+      plan_post(0, REG_COUNTERS + 12'(4 * i), 0);
+    end
+    plan_stream(16'h4321, 200);
+    plan(S_WAIT_POSTED, 0);
+    plan(S_WAIT, 40);
+    for (int i = 0; i < CNT_PROTOCOL; i++) begin
+      plan_count(i, COUNTER_MAX, "with events in all six");
+    end
+
+    // The core reset clears them, and they count from zero again
+    plan(S_CORE_FALL);
+    plan(S_DELAY_NS, 40);
+    plan(S_CORE_RISE);
+    plan(S_WAIT, 60);
+    for (int i = 0; i < CNT_PROTOCOL; i++) begin
+      plan_count(i, 0, "after the core reset");
+    end
+    plan_saturate_ranges();
+    plan_stream(16'h4321, 3);
+    plan(S_WAIT, 40);
+    for (int i = 0; i < CNT_PROTOCOL; i++) begin
+      plan_count(i, 3, "three lookups after the core reset");
+    end
+    plan(S_COUNTERS);
+  endfunction
+
+  //--------------------------------------------------------------------------
   // Vectors from the generator
   //--------------------------------------------------------------------------
 
@@ -3463,6 +3643,7 @@
       "ahb_reset": plan_ahb_reset();
       "ahb": plan_ahb_registers();
       "ranges": plan_ranges_run();
+      "saturate": plan_saturate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     plan_set(SET_TRAFFIC, 0);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -48,13 +48,17 @@
 Updates are applied to the model at their slot, between the headers ahead
 and behind it. A counter read is checked against the events that must have
 counted by the start of its handshake and those that may have counted by its
-end.
+end. For the six SEC-DED error counters both sums are clamped at 65,535,
+because these counters saturate there. ``CNT_PROTOCOL`` and ``CNT_UPDATES``
+wrap, so their reads are compared modulo 65,536.
 
 Runs
 ----
 
 Each run is selected with ``+test=NAME``. Every one starts with both resets
-asserted together and checks that nothing is valid afterwards.
+asserted together and checks that nothing is valid afterwards. A run fails
+if it has not finished after 30 us of simulated time, or 100 us for
+saturate.
 
 .. list-table::
    :header-rows: 1
@@ -107,6 +111,11 @@
        with headers on both sides of its slot, updates of the other tables
        at the index of a live range, every block index, and random range
        bounds with every range written invalid once (below)
+   * - ``saturate``
+     - every SEC-DED error counter driven past 65,535 by errored lookups
+       in all four pipes, several events in the cycle that passes the
+       limit, reads at the limit while events go on, and a core reset
+       that clears the saturated counters (below)
 
 Allowed windows
 ---------------
@@ -353,6 +362,66 @@
 every bit, which the bench checks before the run. The all-one action data
 also sets the reserved bits, which the pipe ignores.
 
+Saturating counters
+-------------------
+
+The six SEC-DED error counters stop at 65,535 and stay there until a core
+reset. Each pipe makes one action-word lookup a cycle, so an action-word
+counter needs 16,384 cycles of all four pipes, and the four of them at
+least 65,536 cycles (about 58 us). The saturate run takes about 60 us in
+all. The member counters ride along with the corrected action words, which
+are cross-connects of count 1, so every key reads the same member word.
+
+The run sends directed headers to all four pipes in step, so the events of
+one header cycle reach the counters in the same cycle. Each pass fills its
+counters with one lookup:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Pass
+     - Lookup
+     - Counters
+     - Limit passed as
+   * - 1
+     - local entry 110, corrected, to member 500, corrected
+     - ``CNT_LOCAL_CORR``, ``CNT_MEMBER_CORR``
+     - 65,533 + 4
+   * - 2
+     - wide entry 110, corrected, to member 501, uncorrectable
+     - ``CNT_WIDE_CORR``, ``CNT_MEMBER_UNCORR``
+     - 65,534 + 2
+   * - 3
+     - local entry 111, uncorrectable
+     - ``CNT_LOCAL_UNCORR``
+     - 65,535 + 1
+   * - 4
+     - wide entry 111, uncorrectable
+     - ``CNT_WIDE_UNCORR``
+     - 65,532 + 4
+
+In every pass, 16,383 cycles on all four pipes bring the counters to 65,532.
+In passes 1 to 3 one more cycle on one to three pipes adds the rest of the
+first number. The counters are read there. One cycle on as many pipes as
+the second number then passes the limit, and the counters must read 65,535,
+and still 65,535 after eight more cycles on all four pipes. Every read must
+return exactly the value expected as well as lie within the model's bounds.
+
+After the fourth pass each pipe looks up a different one of the four words
+for 200 cycles while all six counters are read, and afterwards they must
+still read 65,535. A core reset then clears them. Once the slave serves
+again they must read 0, and 3 after the blocks and ranges have been written
+again and every pipe has sent three more headers.
+
+On release 1.1's RTL, whose counters wrap, the first read after the limit
+fails both checks::
+
+   ERROR cycle 16820 (14969.730 ns): counter 0x020: expected 65535 to 65535, seen 1
+   ERROR cycle 16822 (14971.990 ns): AHB read 0x020 gave 00000001, expected 0000ffff under mask ffffffff: CNT_LOCAL_CORR after 65533 + 4 events
+
+The run then stops at the error limit during pass 2, and the other runs
+pass.
+
 Mutant runs
 -----------
 
@@ -379,7 +448,9 @@
        queue and the refusal count)
 
 Both draws of the top were run again after the core_reset run gained
-both resets at the shift period, with the same figures. The seed 2 runs
+both resets at the shift period, with the same figures. They were run once
+more with the saturate run and the saturating counters, again with the same
+figures and, in the seed 2 draw, the same four survivors (below). The seed 2 runs
 of the pipe and the ECMP partition were made before the last two steps of
 the ahb_reset and core_reset runs were added. Those
 steps touch only the top's AHB side and queue, which neither partition

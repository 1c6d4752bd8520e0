--- a/rtl/usid_counters.sv
+++ b/rtl/usid_counters.sv
@@ -44,13 +44,23 @@
     end
   end
 
-  // Counters, in register order from CNT_LOCAL_CORR
+  // Counters, in register order from CNT_LOCAL_CORR. The six SEC-DED error
+  // counters (0 to 5) saturate at 65,535 and hold there until a core reset;
+  // CNT_PROTOCOL and CNT_UPDATES (6 and 7) wrap at 65,536.
+  localparam int NUM_SATURATING = 6;
+
   for (genvar i = 0; i < 8; i++) begin : g_counter
+    logic [16:0] sum;
+
+    assign sum = {1'b0, counts[i]} + {14'd0, count_ones(events[i])};
+
     always_ff @(posedge clk_core) begin
       if (!rst_n) begin
         counts[i] <= '0;
+      end else if (i < NUM_SATURATING && sum[16]) begin
+        counts[i] <= 16'hFFFF;
       end else begin
-        counts[i] <= counts[i] + {13'd0, count_ones(events[i])};
+        counts[i] <= sum[15:0];
       end
     end
   end

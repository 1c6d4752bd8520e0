--- a/model/usid_model.sv
+++ b/model/usid_model.sv
@@ -19,6 +19,13 @@
   localparam int CNT_UPDATES = 7;
   localparam int NUM_COUNTERS = 8;
 
+  // The SEC-DED error counters hold here, the last two wrap at 65,536
+  localparam int COUNTER_MAX = 65535;
+
+  function automatic bit counter_saturates(int counter);
+    return counter < CNT_PROTOCOL;
+  endfunction
+
   // Three-valued flag
   localparam byte FLAG_LOW = 0;
   localparam byte FLAG_HIGH = 1;
@@ -395,9 +402,11 @@
       end
     endfunction
 
-    // A counter read may return any value between these two, modulo 2**16:
-    // every event sure to have counted by first_cycle, and every event that
-    // may have counted by last_cycle.
+    // A counter read may return any value between these two: every event
+    // sure to have counted by first_cycle, and every event that may have
+    // counted by last_cycle. The error counters clamp both at COUNTER_MAX.
+    // CNT_PROTOCOL and CNT_UPDATES wrap, so a read of either is compared
+    // modulo 2**16.
     function void counter_bounds(int counter, int first_cycle, int last_cycle, output int low, output int high);
       low = 0;
       high = 0;
@@ -409,6 +418,10 @@
           high += event_high[counter][i];
         end
       end
+      if (counter_saturates(counter)) begin
+        low = (low > COUNTER_MAX) ? COUNTER_MAX : low;
+        high = (high > COUNTER_MAX) ? COUNTER_MAX : high;
+      end
     endfunction
 
     function void clear_counters();

diff -ruN a/tb/propus_bme_tb.sv b/tb/propus_bme_tb.sv
--- a/tb/propus_bme_tb.sv
+++ b/tb/propus_bme_tb.sv
@@ -195,6 +195,12 @@
   int compare_set = -1;
   int differing = 0;
   longint accept_cycles[$];
+  realtime accept_times[$];
+
+  // The steady part of the workload run, over which power is judged, runs from the edge that
+  // takes its fifth vector to the edge that takes its last.
+  localparam int STEADY_FIRST = 4;
+
   int set_uses[int];
   int known_x[int];
   int known_y[int];
@@ -437,6 +443,7 @@
     rules.vector_accepted(driven_block);
     pending.push_back(entry);
     accept_cycles.push_back(cycle);
+    accept_times.push_back($realtime);
     last_accept_cycle = cycle;
     vectors_accepted++;
   endfunction
@@ -966,6 +973,13 @@
                        accept_cycles[index] - accept_cycles[index - 1]));
     if (min_latency != 109 || max_latency != 109)
       fail($sformatf("latency from %0d to %0d cycles, expected 109", min_latency, max_latency));
+
+    // Power is judged over the steady part alone, so every block inside it must come at the
+    // full rate, with no idle cycle between two vectors.
+    for (int index = STEADY_FIRST + 1; index < accept_cycles.size(); index++)
+      if (accept_cycles[index] - accept_cycles[index - 1] != 96)
+        fail($sformatf("block %0d of the steady part taken %0d cycles after the one before, not 96", index,
+                       accept_cycles[index] - accept_cycles[index - 1]));
   endtask
 
   // Throughput in steady state, from the fifth block on, and the longest latency
@@ -975,7 +989,7 @@
     longint span;
     blocks = accept_cycles.size();
     if (blocks < 2) return 0;
-    first = (blocks > 6) ? 4 : 0;
+    first = (blocks > 6) ? STEADY_FIRST : 0;
     span = accept_cycles[blocks - 1] - accept_cycles[first];
     return int'((span + blocks - first - 2) / (blocks - first - 1));
   endfunction
@@ -984,6 +998,10 @@
     if (accept_cycles.size() < 2) return;
     $display("FIGURE cycles_per_block %0d", steady_cycles_per_block());
     $display("FIGURE latency_cycles %0d", max_latency);
+    if (accept_times.size() > STEADY_FIRST + 1) begin
+      $display("FIGURE steady_start_ns %0.3f", accept_times[STEADY_FIRST]);
+      $display("FIGURE steady_end_ns %0.3f", accept_times[accept_times.size() - 1]);
+    end
   endfunction
 
   task automatic test_backpressure();

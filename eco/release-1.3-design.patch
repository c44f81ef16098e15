diff -ruN a/rtl/bme_config.sv b/rtl/bme_config.sv
--- a/rtl/bme_config.sv
+++ b/rtl/bme_config.sv
@@ -98,9 +98,9 @@
   end
 
   // Held registers
-  // A register reset loads the defaults one edge after it drops the request. A copy that the
-  // core takes of words in a change is overwritten by the core's own reset an edge later,
-  // before any block can use it.
+  // A register reset loads the defaults one edge after it drops the request. The request that
+  // the core sees falls when the reset pin does, and a copy taken at the core's first edge
+  // after that is overwritten by the core's own reset an edge later, before any block can use it.
   logic held_reset;
 
   always_ff @(posedge clock) begin
diff -ruN a/rtl/propus_bme.sv b/rtl/propus_bme.sv
--- a/rtl/propus_bme.sv
+++ b/rtl/propus_bme.sv
@@ -308,11 +308,17 @@
     .held_weight(held_weight)
   );
 
-  // Handshake crossings
+  // Handshake crossings. The request crosses only while the register side's port is open, so it
+  // drops as soon as reg_rst_n falls. A short register reset can release the core side before the
+  // register side has seen a reg_clk edge, and the core would otherwise copy the abandoned update.
+  logic update_request_open;
+
+  assign update_request_open = update_request & reg_open;
+
   bme_sync u_request_sync (
     .clock(core_clk),
     .reset(config_reset),
-    .data_in(update_request),
+    .data_in(update_request_open),
     .data_out(update_request_sync)
   );
 

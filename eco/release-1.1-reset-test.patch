diff -ruN a/tests/reset/propus_bme_reset_tb.sv b/tests/reset/propus_bme_reset_tb.sv
--- a/tests/reset/propus_bme_reset_tb.sv
+++ b/tests/reset/propus_bme_reset_tb.sv
@@ -112,21 +112,40 @@
     reg_checks = 1'b1;
   end
 
+  // When a port must be low. In func a port drops with its reset pin, and initial_ready from the
+  // first core_clk edge after reg_rst_n falls. In test mode each port is its flop, which takes the
+  // pin at the next rising edge of its clock. A port set at an edge is seen from the next check on.
+  bit core_closed = 1'b0;
+  bit reg_closed = 1'b0;
+  bit initial_closed = 1'b0;
+
+  always @(negedge core_rst_n) core_closed = (test_mode !== 1'b1);
+  always @(posedge core_rst_n) core_closed = 1'b0;
+  always @(posedge core_clk) if (core_rst_n === 1'b0) core_closed <= 1'b1;
+
+  always @(negedge reg_rst_n) reg_closed = (test_mode !== 1'b1);
+  always @(posedge reg_rst_n) reg_closed = 1'b0;
+  always @(posedge reg_clk) if (reg_rst_n === 1'b0) reg_closed <= 1'b1;
+
+  always @(posedge reg_rst_n) initial_closed = 1'b0;
+  always @(posedge core_clk) if (reg_rst_n === 1'b0 && test_mode !== 1'b1) initial_closed <= 1'b1;
+
   always @(core_clk or reg_clk) begin
     if (core_checks) begin
       core_samples++;
       if ($isunknown({fill_ready, initial_ready, refined_valid}))
         fail($sformatf("core control output unknown: fill_ready %b initial_ready %b refined_valid %b", fill_ready,
                        initial_ready, refined_valid));
-      if (core_rst_n === 1'b0 && {fill_ready, initial_ready, refined_valid} !== 3'b000)
+      if (core_closed && {fill_ready, initial_ready, refined_valid} !== 3'b000)
         fail("core ready or valid high during core reset");
+      if (initial_closed && initial_ready !== 1'b0) fail("initial_ready high while the register reset holds the core side");
     end
     if (reg_checks) begin
       reg_samples++;
       if ($isunknown(config_ack)) fail($sformatf("config_ack unknown: %b", config_ack));
       if (config_ack !== 1'b1 && config_rdata !== 32'b0)
         fail($sformatf("config_rdata %h while config_ack is %b", config_rdata, config_ack));
-      if (reg_rst_n === 1'b0 && config_ack !== 1'b0) fail("config_ack high during register reset");
+      if (reg_closed && config_ack !== 1'b0) fail("config_ack high during register reset");
     end
   end
 

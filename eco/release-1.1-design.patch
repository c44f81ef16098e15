diff -ruN a/rtl/bme_config.sv b/rtl/bme_config.sv
--- a/rtl/bme_config.sv
+++ b/rtl/bme_config.sv
@@ -1,8 +1,9 @@
 // The register port holds the thresholds and weights on reg_clk and hands them to the core by a
-// four-phase request. Whenever the held values are newer than the core's copy, or the core
-// reports no copy since its reset, we raise the request and freeze the held registers until the
-// acknowledge has come back and gone again. Writes to held registers wait while that runs, and
-// after a register reset no access is acknowledged until the defaults have reached the core.
+// four-phase request. Whenever the held values are newer than the core's copy we raise the
+// request and freeze the held registers until the acknowledge has come back and gone again.
+// Writes to held registers wait while that runs. A register reset also resets the core's copy,
+// but the two sides may leave reset far apart, or with one clock stopped, so the register side
+// first sends the defaults once more. Held writes wait for that copy, and reads never wait.
 module bme_config
   import bme_pkg::*;
 (
@@ -16,7 +17,6 @@
   output logic [31:0] config_rdata,
   output logic update_request,
   input  logic update_acknowledge_sync,
-  input  logic core_configured_sync,
   output logic [NORM_BITS-1:0] held_threshold_low,
   output logic [NORM_BITS-1:0] held_threshold_high,
   output logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] held_weight
@@ -59,7 +59,7 @@
   logic held_write;
 
   assign update_idle = !update_request && !releasing;
-  assign access_accept = config_req && !config_ack && copy_done && (update_idle || !config_write || !held_selected);
+  assign access_accept = config_req && !config_ack && ((update_idle && copy_done) || !config_write || !held_selected);
   assign held_write = access_accept && config_write && held_selected;
 
   // Read data
@@ -72,7 +72,7 @@
     end
     if (config_addr == STATUS_ADDRESS) begin
       read_value[0] = dirty;
-      read_value[1] = core_configured_sync;
+      read_value[1] = 1'b1;
     end
     if (threshold_selected) begin
       read_value[NORM_BITS-1:0] = held_threshold_low;
@@ -98,10 +98,9 @@
   end
 
   // Held registers
-  // A register reset drops the request at its first edge but loads the defaults one edge
-  // later. By then the core has seen the request fall, so a copy that was under way never
-  // samples words in the middle of a change. This holds while core_clk is at least four
-  // times faster than reg_clk.
+  // A register reset loads the defaults one edge after it drops the request. A copy that the
+  // core takes of words in a change is overwritten by the core's own reset an edge later,
+  // before any block can use it.
   logic held_reset;
 
   always_ff @(posedge clock) begin
@@ -136,7 +135,7 @@
     if (reset) begin
       update_request <= 1'b0;
       releasing <= 1'b1;
-      dirty <= 1'b1;
+      dirty <= 1'b0;
       copy_done <= 1'b0;
     end else if (update_request) begin
       if (update_acknowledge_sync) begin
@@ -151,7 +150,7 @@
       end
     end else if (held_write) begin
       dirty <= 1'b1;
-    end else if (dirty || !core_configured_sync) begin
+    end else if (dirty || !copy_done) begin
       update_request <= 1'b1;
     end
   end
diff -ruN a/rtl/bme_config_core.sv b/rtl/bme_config_core.sv
--- a/rtl/bme_config_core.sv
+++ b/rtl/bme_config_core.sv
@@ -11,7 +11,6 @@
   input  logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] held_weight,
   output logic copy_wanted,
   output logic update_acknowledge,
-  output logic core_configured,
   output logic [NORM_BITS-1:0] threshold_low,
   output logic [NORM_BITS-1:0] threshold_high,
   output logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] weight
@@ -28,10 +27,8 @@
   always_ff @(posedge clock) begin
     if (reset) begin
       update_acknowledge <= 1'b0;
-      core_configured <= 1'b0;
     end else if (copy) begin
       update_acknowledge <= 1'b1;
-      core_configured <= 1'b1;
     end else if (!update_request_sync) begin
       update_acknowledge <= 1'b0;
     end
diff -ruN a/rtl/bme_reset_sync.sv b/rtl/bme_reset_sync.sv
--- a/rtl/bme_reset_sync.sv
+++ b/rtl/bme_reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clock,
   input  logic reset_in_n,
   input  logic test_mode,
-  output logic reset_out_n
+  output logic reset_out_n,
+  output logic stage_n
 );
 
   // Synthesis maps these two stages to the kit's flop with an asynchronous clear. That cell
@@ -22,5 +23,6 @@
   end
 
   assign reset_out_n = test_mode ? reset_in_n : second_stage_n;
+  assign stage_n = second_stage_n;
 
 endmodule
diff -ruN a/rtl/bme_sequencer.sv b/rtl/bme_sequencer.sv
--- a/rtl/bme_sequencer.sv
+++ b/rtl/bme_sequencer.sv
@@ -57,7 +57,6 @@
 
   // Configuration copy
   input  logic copy_wanted,
-  input  logic core_configured,
   output logic copy_allowed
 );
 
@@ -427,7 +426,7 @@
       initial_ready <= 1'b0;
       outstanding <= 2'd0;
     end else begin
-      initial_ready <= front_free_next & (outstanding_next < 2'd2) & ~fill_pending_next & core_configured & ~copy_wanted;
+      initial_ready <= front_free_next & (outstanding_next < 2'd2) & ~fill_pending_next & ~copy_wanted;
       outstanding <= outstanding_next;
     end
   end
diff -ruN a/rtl/bme_sync.sv b/rtl/bme_sync.sv
--- a/rtl/bme_sync.sv
+++ b/rtl/bme_sync.sv
@@ -1,6 +1,7 @@
 // Two-flop synchronizer for level signals from another clock domain.
 module bme_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
   input  logic clock,
   input  logic reset,
@@ -13,8 +14,8 @@
 
   always_ff @(posedge clock) begin
     if (reset) begin
-      first_stage <= '0;
-      second_stage <= '0;
+      first_stage <= RESET_VALUE;
+      second_stage <= RESET_VALUE;
     end else begin
       first_stage <= data_in;
       second_stage <= first_stage;
diff -ruN a/rtl/propus_bme.sv b/rtl/propus_bme.sv
--- a/rtl/propus_bme.sv
+++ b/rtl/propus_bme.sv
@@ -44,8 +44,16 @@
 
   logic core_reset_n;
   logic core_reset;
+  logic core_stage_n;
   logic reg_reset_n;
   logic reg_reset;
+  logic reg_stage_n;
+  logic config_reset_n;
+  logic config_reset_hold_n;
+  logic config_reset;
+  logic core_open;
+  logic config_open;
+  logic reg_open;
 
   logic fill_ready_flop;
   logic initial_ready_flop;
@@ -90,8 +98,6 @@
   logic update_request_sync;
   logic update_acknowledge;
   logic update_acknowledge_sync;
-  logic core_configured;
-  logic core_configured_sync;
   logic copy_allowed;
   logic copy_wanted;
   logic [NORM_BITS-1:0] held_threshold_low;
@@ -106,27 +112,50 @@
     .clock(core_clk),
     .reset_in_n(core_rst_n),
     .test_mode(test_mode),
-    .reset_out_n(core_reset_n)
+    .reset_out_n(core_reset_n),
+    .stage_n(core_stage_n)
   );
 
   bme_reset_sync u_reg_reset_sync (
     .clock(reg_clk),
     .reset_in_n(reg_rst_n),
     .test_mode(test_mode),
-    .reset_out_n(reg_reset_n)
+    .reset_out_n(reg_reset_n),
+    .stage_n(reg_stage_n)
   );
 
+  // The register reset also resets the core side of the configuration, in the core domain
+  bme_reset_sync u_config_reset_sync (
+    .clock(core_clk),
+    .reset_in_n(reg_rst_n),
+    .test_mode(test_mode),
+    .reset_out_n(config_reset_n),
+    .stage_n()
+  );
+
+  // The core side takes the register reset one edge after the synchronizer, from a flop, so
+  // the vector port, the sequencer and every shadow flop see its assertion at the same edge.
+  always_ff @(posedge core_clk) begin
+    config_reset_hold_n <= config_reset_n;
+  end
+
   assign core_reset = ~core_reset_n;
   assign reg_reset = ~reg_reset_n;
+  assign config_reset = ~config_reset_hold_n;
 
-  // Handshake ports, closed while their domain is in reset
-  assign fill_ready = fill_ready_flop & core_reset_n;
-  assign initial_ready = initial_ready_flop & core_reset_n;
-  assign refined_valid = refined_valid_flop & core_reset_n;
-  assign config_ack = config_ack_flop & reg_reset_n;
+  // Handshake ports, closed while the logic behind them is in reset. The gates take the
+  // synchronizer stages, never the reset pins, so in test mode every output is its flop.
+  assign core_open = core_stage_n | test_mode;
+  assign config_open = config_reset_hold_n | test_mode;
+  assign reg_open = reg_stage_n | test_mode;
+
+  assign fill_ready = fill_ready_flop & core_open;
+  assign initial_ready = initial_ready_flop & core_open & config_open;
+  assign refined_valid = refined_valid_flop & core_open;
+  assign config_ack = config_ack_flop & reg_open;
 
   // Read data is zero whenever config_ack is low, also in the cycle a register reset arrives
-  assign config_rdata = config_rdata_flop & {32{reg_reset_n}};
+  assign config_rdata = config_rdata_flop & {32{reg_open}};
 
   // Scan chains are stitched in the netlist
   assign scan_out = '0;
@@ -157,7 +186,7 @@
     .clock(core_clk),
     .reset(core_reset),
     .scan_enable(scan_en),
-    .initial_valid(initial_valid),
+    .initial_valid(initial_valid & config_open),
     .initial_ready(initial_ready_flop),
     .initial_vector(initial_vector),
     .refined_valid(refined_valid_flop),
@@ -187,7 +216,6 @@
     .result_valid(result_valid),
     .result_vector(result_vector),
     .copy_wanted(copy_wanted),
-    .core_configured(core_configured),
     .copy_allowed(copy_allowed)
   );
 
@@ -275,7 +303,6 @@
     .config_rdata(config_rdata_flop),
     .update_request(update_request),
     .update_acknowledge_sync(update_acknowledge_sync),
-    .core_configured_sync(core_configured_sync),
     .held_threshold_low(held_threshold_low),
     .held_threshold_high(held_threshold_high),
     .held_weight(held_weight)
@@ -284,29 +311,24 @@
   // Handshake crossings
   bme_sync u_request_sync (
     .clock(core_clk),
-    .reset(core_reset),
+    .reset(config_reset),
     .data_in(update_request),
     .data_out(update_request_sync)
   );
 
-  bme_sync u_acknowledge_sync (
+  // The acknowledge's synchronizer leaves reset high, so that after a register reset the register
+  // side waits for the core's real acknowledge to be low before its first request
+  bme_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
     .clock(reg_clk),
     .reset(reg_reset),
     .data_in(update_acknowledge),
     .data_out(update_acknowledge_sync)
   );
 
-  bme_sync u_configured_sync (
-    .clock(reg_clk),
-    .reset(reg_reset),
-    .data_in(core_configured),
-    .data_out(core_configured_sync)
-  );
-
   // Configuration, core side
   bme_config_core u_config_core (
     .clock(core_clk),
-    .reset(core_reset),
+    .reset(config_reset),
     .update_request_sync(update_request_sync),
     .copy_allowed(copy_allowed),
     .held_threshold_low(held_threshold_low),
@@ -314,7 +336,6 @@
     .held_weight(held_weight),
     .copy_wanted(copy_wanted),
     .update_acknowledge(update_acknowledge),
-    .core_configured(core_configured),
     .threshold_low(threshold_low),
     .threshold_high(threshold_high),
     .weight(weight)
diff -ruN a/constraints/propus_bme.common.sdc b/constraints/propus_bme.common.sdc
--- a/constraints/propus_bme.common.sdc
+++ b/constraints/propus_bme.common.sdc
@@ -125,28 +125,14 @@
 
 # Resets
 if {!$at_speed} {
-    # In the test modes the bypass makes each reset pin a data input of its domain, with its hold check
+    # In the test modes the bypass makes each reset pin a synchronous reset input of the flops behind it, with
+    # its hold check. reg_rst_n also resets the core side of the configuration, so it is timed against both clocks.
     set_input_delay {*}$core_outside -max $core_half [get_ports core_rst_n]
     set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
     set_input_delay {*}$reg_outside -max $reg_half [get_ports reg_rst_n]
     set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
-    # The synchronizer stages drive only the bypass's unselected input in these modes, so their
-    # recovery and removal checks time nothing that is used
-    set_false_path -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.*]
-    # The register side's synchronizer, as above
-    set_false_path -from [get_ports reg_rst_n] -to [get_cells u_reg_reset_sync.*]
-    # Through the bypass each reset pin also gates its domain's readies, valids, acknowledge and read data on
-    # the way to their ports, and the two half-period budgets leave such a path no time. The tester changes a
-    # reset pin only in a cycle in which it strobes no functional output, so these paths get a second test cycle.
-    set core_gated [get_ports {fill_ready initial_ready refined_valid}]
-    set reg_gated [get_ports {config_ack config_rdata[*]}]
-    set_multicycle_path 2 -setup -from [get_ports core_rst_n] -to $core_gated
-    # The hold check stays at the launch edge
-    set_multicycle_path 1 -hold -from [get_ports core_rst_n] -to $core_gated
-    # Register-side reset through the acknowledge and read data, as above
-    set_multicycle_path 2 -setup -from [get_ports reg_rst_n] -to $reg_gated
-    # The hold check stays at the launch edge
-    set_multicycle_path 1 -hold -from [get_ports reg_rst_n] -to $reg_gated
+    set_input_delay {*}$core_outside -max $core_half [get_ports reg_rst_n] -add_delay
+    set_input_delay {*}$core_outside -min 0 [get_ports reg_rst_n] -add_delay
 } else {
     # The resets are asynchronous, so their bounds count from the pin and not from a clock arrival
     set_input_delay -clock core_clk 0 [get_ports core_rst_n]
@@ -155,6 +141,8 @@
     set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
     # reg_rst_n is asynchronous in the same way on the register side, bounded by one reg_clk period
     set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
+    # Its synchronizer in the core domain gets one core_clk period, as the core reset's does
+    set_max_delay -ignore_clock_latency $core_period -from [get_ports reg_rst_n] -to [get_cells u_config_reset_sync.*]
     # core_rst_n is asynchronous in operation, so it has no hold check
     set_false_path -hold -from [get_ports core_rst_n]
     # reg_rst_n is asynchronous in operation, so it has no hold check
@@ -165,7 +153,7 @@
 # The clocks are asynchronous, and only two-flop synchronizers and the held configuration words cross. The core
 # copies those words two synchronizer stages after the request, so one core_clk period bounds the words.
 set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
-# Acknowledge and status into the register side. Their endpoints sample on reg_clk, so one reg_clk period bounds them.
+# Acknowledge into the register side. Its endpoints sample on reg_clk, so one reg_clk period bounds them.
 set_max_delay -ignore_clock_latency $reg_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
 # No hold check between asynchronous clocks
 set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

diff -ruN a/model/fakeram7_64x256.sv b/model/fakeram7_64x256.sv
--- a/model/fakeram7_64x256.sv
+++ b/model/fakeram7_64x256.sv
@@ -23,4 +23,23 @@
     end
   end
 
+  // Clock activity for the testbench. The model writes to the testbench's package, so a
+  // bench that uses it must compile tb/bme_bench_pkg.sv as well.
+  int group = -1;
+  int bank = -1;
+
+  initial bme_bench::sram_place($sformatf("%m"), group, bank);
+
+  always @(posedge clk) begin
+    if (group >= 0) begin
+      bme_bench::sram_edges[group][bank]++;
+    end
+  end
+
+  always @(ce_in or group) begin
+    if (group >= 0) begin
+      bme_bench::sram_chip_enable[group][bank] = ce_in;
+    end
+  end
+
 endmodule
diff -ruN a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -2,6 +2,7 @@
 rtl/bme_sync.sv
 rtl/bme_reset_sync.sv
 rtl/bme_clock_gate.sv
+rtl/bme_sram_clock_gate.sv
 rtl/bme_sram.sv
 rtl/bme_bank.sv
 rtl/bme_fill.sv
diff -ruN a/tb/bme_bench_pkg.sv b/tb/bme_bench_pkg.sv
--- a/tb/bme_bench_pkg.sv
+++ b/tb/bme_bench_pkg.sv
@@ -12,6 +12,35 @@
     if (errors <= error_limit) $display("ERROR at %0.3f ns: %s", $realtime, message);
   endfunction
 
+  // SRAM clock activity. Each SRAM model finds its group and bank in its instance name and
+  // keeps its clock edges and its chip enable here, where the testbench checks the SRAM's
+  // clock gate against them.
+  localparam int SRAM_GROUPS = 2;
+  localparam int SRAM_BANKS = 5;
+
+  int sram_models[SRAM_GROUPS][SRAM_BANKS] = '{default: '{default: 0}};
+  int unsigned sram_edges[SRAM_GROUPS][SRAM_BANKS] = '{default: '{default: 0}};
+  logic sram_chip_enable[SRAM_GROUPS][SRAM_BANKS];
+  string sram_unplaced = "";
+
+  // Digit that follows key in name, or -1
+  function automatic int digit_after(input string name, input string key);
+    for (int position = 0; position + key.len() < name.len(); position++)
+      if (name.substr(position, position + key.len() - 1) == key && name[position + key.len()] inside {["0":"9"]})
+        return name[position + key.len()] - "0";
+    return -1;
+  endfunction
+
+  function automatic void sram_place(input string name, output int group, output int bank);
+    group = digit_after(name, "g_group[");
+    bank = digit_after(name, "g_bank[");
+    if (group < 0 || group >= SRAM_GROUPS || bank < 0 || bank >= SRAM_BANKS) begin
+      group = -1;
+      sram_unplaced = name;
+    end
+    else sram_models[group][bank]++;
+  endfunction
+
   // Pixel hash
   function automatic int unsigned mix(input int unsigned value);
     value = value ^ (value >> 16);
diff -ruN a/tb/propus_bme_tb.sv b/tb/propus_bme_tb.sv
--- a/tb/propus_bme_tb.sv
+++ b/tb/propus_bme_tb.sv
@@ -905,6 +905,7 @@
   // End of a run
   task automatic finish_run();
     if (test_name == "workload") report_figures();
+    report_sram_cycles();
     if (results_transferred + results_dropped + pending.size() != vectors_accepted)
       fail($sformatf("%0d vectors taken at the port, but %0d results sent, %0d dropped by core resets and %0d outstanding",
                      vectors_accepted, results_transferred, results_dropped, pending.size()));
@@ -2403,9 +2404,10 @@
     if (differing != 2) fail("bench: blocks after the clock stop do not tell the written values from the defaults");
   endtask
 
-  // Test mode with scan_en low, at the tester's rate. Each reset pin acts at its clock's edges,
-  // so a port keeps its value when the pin falls between edges and drops at the next edge of
-  // its clock. The core side of the configuration no longer closes initial_ready.
+  // Test mode at the tester's rate, with scan_en low up to the shift cycles at the end. Each
+  // reset pin acts at its clock's edges, so a port keeps its value when the pin falls between
+  // edges and drops at the next edge of its clock. The core side of the configuration no longer
+  // closes initial_ready.
   task automatic test_test_mode();
     scene source;
     logic [39:0] vector;
@@ -2464,6 +2466,8 @@
     end
     reg_rst_n = 1'b1;
     wait_cycles(4);
+
+    shift_cycles();
   endtask
 
   task automatic expect_core_ports(input bit level, input string moment);
@@ -2478,6 +2482,115 @@
       fail($sformatf("test mode: config_rdata %h %s, expected %h", config_rdata, moment, level ? ID_VALUE : 32'b0));
   endtask
 
+  // SRAM clock gates
+  // Every SRAM must see a clock edge in exactly the core cycles in which its chip enable is high,
+  // and in every shift cycle whatever its chip enable, because scan_en opens every gate. The
+  // count starts at the fourth core cycle, while core_rst_n is still low from time zero, so that
+  // a netlist run from a random state has reset its chip-enable registers.
+  localparam int SHIFT_CYCLES = 16;
+
+  bit sram_checks = 1'b0;
+  int sram_start_cycles = 0;
+  bit sram_shift = 1'b0;
+  logic sram_enabled[SRAM_GROUPS][SRAM_BANKS];
+  int unsigned sram_edges_seen[SRAM_GROUPS][SRAM_BANKS];
+  longint sram_enabled_cycles[SRAM_GROUPS][SRAM_BANKS] = '{default: '{default: 0}};
+  longint sram_core_cycles = 0;
+  longint sram_shift_cycles = 0;
+  longint sram_shift_enabled = 0;
+
+  always @(posedge core_clk) begin
+    sram_shift = scan_en !== 1'b0;
+    sram_enabled = sram_chip_enable;
+  end
+
+  always @(negedge core_clk) begin
+    int unsigned edges;
+    if (sram_checks) begin
+      if (sram_shift) sram_shift_cycles++;
+      else sram_core_cycles++;
+      for (int group = 0; group < SRAM_GROUPS; group++) begin
+        for (int bank = 0; bank < SRAM_BANKS; bank++) begin
+          edges = sram_edges[group][bank] - sram_edges_seen[group][bank];
+          if (sram_shift) begin
+            if (sram_enabled[group][bank] === 1'b1) sram_shift_enabled++;
+            if (edges != 1)
+              fail($sformatf("SRAM %0d.%0d: %0d clock edges in shift cycle %0d, chip enable %b", group, bank, edges, cycle,
+                             sram_enabled[group][bank]));
+          end
+          else begin
+            if (sram_enabled[group][bank] === 1'b1) sram_enabled_cycles[group][bank]++;
+            if ($isunknown(sram_enabled[group][bank]))
+              fail($sformatf("SRAM %0d.%0d: chip enable unknown in cycle %0d", group, bank, cycle));
+            else if (sram_enabled[group][bank] && edges != 1)
+              fail($sformatf("SRAM %0d.%0d: %0d clock edges in cycle %0d, with its chip enable high", group, bank, edges,
+                             cycle));
+            else if (!sram_enabled[group][bank] && edges != 0)
+              fail($sformatf("SRAM %0d.%0d: %0d clock edges in cycle %0d, without its chip enable", group, bank, edges,
+                             cycle));
+          end
+        end
+      end
+    end
+    else if (++sram_start_cycles == 4) begin
+      for (int group = 0; group < SRAM_GROUPS; group++)
+        for (int bank = 0; bank < SRAM_BANKS; bank++)
+          if (sram_models[group][bank] != 1)
+            fail($sformatf("SRAM %0d.%0d: %0d SRAM models placed there, expected one", group, bank, sram_models[group][bank]));
+      if (sram_unplaced != "") fail($sformatf("SRAM clock check: no group and bank in the instance name %s", sram_unplaced));
+      sram_checks = 1'b1;
+    end
+    sram_edges_seen = sram_edges;
+  end
+
+  function automatic bit sram_access();
+    foreach (sram_chip_enable[group, bank])
+      if (sram_chip_enable[group][bank] === 1'b1) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void report_sram_cycles();
+    for (int group = 0; group < SRAM_GROUPS; group++)
+      for (int bank = 0; bank < SRAM_BANKS; bank++)
+        $display("FIGURE bank_%0d_%0d_enabled_cycles %0d", group, bank, sram_enabled_cycles[group][bank]);
+    $display("FIGURE core_cycles %0d", sram_core_cycles);
+  endfunction
+
+  // Shift cycles, all in a core reset that starts in a search cycle with an SRAM access. In the
+  // RTL scan_en only opens the clock gates, so the first shift edge still finds the search's
+  // chip enables, which the reset then clears. A netlist shifts its scan chains instead. Its
+  // ports then carry chain data, which the port checks allow only in a core reset, and so do
+  // its chip-enable registers, so any SRAM may be written and the reset leaves the band
+  // undefined. The register clock stands still meanwhile to keep the register side as it was.
+  task automatic shift_cycles();
+    longint shift_start;
+    longint enabled_start;
+
+    ready_percent = 0;
+    send_vector(make_vector(-3, 5, 300, 40), next_block, 1'b1);
+    next_block++;
+    wait_cycles(20);
+    stop_reg_clock();
+    @(negedge core_clk);
+    for (int count = 0; count < 8 && !sram_access(); count++) @(negedge core_clk);
+    shift_start = sram_shift_cycles;
+    enabled_start = sram_shift_enabled;
+    scan_en = 1'b1;
+    core_rst_n = 1'b0;
+    wait_cycles(SHIFT_CYCLES);
+    scan_en = 1'b0;
+    wait_cycles(4);
+    core_rst_n = 1'b1;
+    start_reg_clock();
+    ready_percent = 100;
+    wait_cycles(4);
+    if (sram_shift_cycles - shift_start != SHIFT_CYCLES)
+      fail($sformatf("SRAM clock check: %0d shift cycles counted, %0d driven", sram_shift_cycles - shift_start, SHIFT_CYCLES));
+    if (sram_shift_enabled == enabled_start) fail("SRAM clock check: no SRAM had its chip enable high in a shift cycle");
+    $display("%0d shift cycles, with %0d SRAM cycles in them of a high chip enable", sram_shift_cycles - shift_start,
+             sram_shift_enabled - enabled_start);
+  endtask
+
   // Outputs are judged from the second edge of each clock, once the resets have acted.
   initial begin
     repeat (2) @(negedge core_clk);

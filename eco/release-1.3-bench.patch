diff -ruN a/tb/bme_bench_pkg.sv b/tb/bme_bench_pkg.sv
--- a/tb/bme_bench_pkg.sv
+++ b/tb/bme_bench_pkg.sv
@@ -310,11 +310,6 @@
     int entry_highest;
     int reset_set;
 
-    // A core side that leaves reset while the register side still requests a copy from before
-    // the reset takes that set, and keeps it until the round of the defaults
-    bit stale;
-    bit stale_only;
-
     function new();
       held = default_configuration();
       sets.push_back(held);
@@ -322,8 +317,6 @@
       pending_allowed = 0;
       entry_pending = 0;
       reset_set = 0;
-      stale = 0;
-      stale_only = 0;
     endfunction
 
     function bit weight_register(logic [11:0] address, output int group, output int ring);
@@ -361,8 +354,6 @@
       end
       else if (weight_register(address, group, ring)) held.weight[group][ring] = data[15:0];
       else return;
-      stale = 0;
-      stale_only = 0;
       if (copied < newest()) copied = newest();
       sets.push_back(held);
       pending_allowed = 1;
@@ -383,26 +374,11 @@
     // The first core_clk edge after the pin fell has passed
     function void core_side_reset();
       entry_pending = 0;
-      stale = 0;
-      stale_only = 0;
       if (copied < reset_set) copied = reset_set;
     endfunction
 
-    // The core copied the words from before the register reset
-    function void stale_copy();
-      stale = 1;
-      stale_only = 1;
-      copied = reset_set - 1;
-    endfunction
-
-    // The round's copy of the defaults, and the end of the round
-    function void round_copied();
-      stale_only = 0;
-    endfunction
-
+    // The end of the round of the defaults
     function void round_done();
-      stale = 0;
-      stale_only = 0;
       if (copied < reset_set) copied = reset_set;
     endfunction
 
@@ -414,7 +390,7 @@
 
     function void candidates(output int lowest, output int highest);
       lowest = entry_pending ? entry_lowest : copied;
-      highest = entry_pending ? entry_highest : stale_only ? copied : newest();
+      highest = entry_pending ? entry_highest : newest();
     endfunction
 
     function int newest();
@@ -431,7 +407,8 @@
     int lowest;
     int highest;
     bit band_free;
-    int epoch;
+    realtime accepted_time;
+    bit defaults_required;
   endclass
 
   // Initial vector fields
diff -ruN a/tb/propus_bme_tb.sv b/tb/propus_bme_tb.sv
--- a/tb/propus_bme_tb.sv
+++ b/tb/propus_bme_tb.sv
@@ -171,8 +171,6 @@
   longint hold_until = -1;
   int next_block = 0;
   int config_floor = 0;
-  int floor_epoch = 0;
-  int stale_epoch = 0;
   int max_latency = 0;
   int min_latency = 1 << 30;
   int waits_after_fill = 0;
@@ -224,6 +222,7 @@
   int config_edges_after_rise = -1;
   longint config_entry_cycle = -1;
   longint config_release_cycle = -1;
+  realtime config_release_time = -1.0;
   int reg_edges_after_rise = -1;
   longint reg_release_cycle = -1;
   bit held_write_waiting = 1'b1;
@@ -257,8 +256,7 @@
   logic model_round_open = 1'b1;
   logic [1:0] model_phase = 2'b01;
   bit ready_before_core_reset = 1'b0;
-  bit old_words = 1'b0;
-  bit config_reset_since_fall = 1'b0;
+  realtime round_copy_time = -1.0;
 
   function automatic bit held_address(input logic [11:0] address);
     return address == ADDRESS_THRESHOLD ||
@@ -282,11 +280,6 @@
 
   always @(negedge core_rst_n) ready_before_core_reset = initial_ready === 1'b1;
 
-  always @(negedge reg_rst_n) begin
-    old_words <= 1'b1;
-    config_reset_since_fall = 1'b0;
-  end
-
   always @(posedge test_mode) model_on = 1'b0;
 
   // Register side
@@ -327,14 +320,13 @@
 
     // The held words take the defaults one edge after the reset
     model_held_reset <= !model_reg_stage_n;
-    if (model_held_reset) old_words <= 1'b0;
   end
 
   // Core side. The core copies only where its initial_ready flop is 0, and the port shows the
   // flop while its gates are open. The flop is 0 after an edge that resets the core, and at the
-  // first edge of a core reset it still holds its value from before the pin fell. A copy made
-  // after the core side's own reset, of words the register side has not yet reset, brings the
-  // values from before the register reset back into the core.
+  // first edge of a core reset it still holds its value from before the pin fell. The request
+  // crosses only while the register side's port is open, so it drops as reg_rst_n falls and the
+  // core side never sees a request from before a register reset.
   always @(posedge core_clk) begin
     bit flop;
     bit copy;
@@ -348,21 +340,14 @@
       model_request_sync <= 2'b00;
       model_acknowledge <= 1'b0;
       model_copy_wanted <= 1'b0;
-      config_reset_since_fall = 1'b1;
     end
     else begin
       copy = model_request_sync[1] && !model_acknowledge && !flop;
       acknowledge_next = copy || (model_request_sync[1] && model_acknowledge);
-      model_request_sync <= {model_request_sync[0], model_request};
+      model_request_sync <= {model_request_sync[0], model_request && model_reg_stage_n};
       model_acknowledge <= acknowledge_next;
       model_copy_wanted <= model_request_sync[0] && !acknowledge_next;
-      if (copy && reg_checks) begin
-        if (old_words && config_reset_since_fall) begin
-          registers.stale_copy();
-          stale_epoch++;
-        end
-        else if (!model_copy_done && !old_words) registers.round_copied();
-      end
+      if (copy && !model_copy_done) round_copy_time = $realtime;
     end
   end
 
@@ -372,6 +357,41 @@
     return wrap(column - 2 * position + 6, 16) < 14;
   endfunction
 
+  // Blocks after a short register reset must use the defaults. Each one is placed against the
+  // reference's round of the defaults and against the restart of a stopped reg_clk.
+  bit defaults_required = 1'b0;
+  bit reg_clock_held = 1'b0;
+  string short_case = "";
+  configuration_t abandoned_set;
+  realtime reg_restart_time = -1.0;
+  int blocks_before_round = 0;
+  int blocks_after_round = 0;
+  int blocks_reg_stopped = 0;
+
+  function automatic void check_defaults(input expectation entry);
+    logic [63:0] expected;
+    logic [63:0] abandoned;
+    bit before_round;
+    bit stopped;
+    string moment;
+    expected = entry.search.result(default_configuration());
+    abandoned = entry.search.result(abandoned_set);
+    before_round = round_copy_time < 0.0 || entry.accepted_time < round_copy_time;
+    stopped = reg_clock_held && (reg_restart_time < 0.0 || entry.accepted_time < reg_restart_time);
+    if (before_round) blocks_before_round++;
+    else blocks_after_round++;
+    if (stopped) blocks_reg_stopped++;
+    moment = $sformatf("taken at Rc + %0d, %s the round of the defaults", entry.accepted_cycle - config_release_cycle,
+                       before_round ? "before" : "after");
+    if (stopped) moment = {moment, ", with reg_clk stopped"};
+    if (expected === abandoned)
+      fail($sformatf("bench: block %0d gives the same result with the defaults as with the abandoned set", entry.block));
+    if (refined_vector !== expected)
+      fail($sformatf("%s: block %0d vector %h %s: refined %h (%s), expected with the defaults %h (%s)%s", short_case,
+                     entry.block, entry.vector, moment, refined_vector, describe(refined_vector), expected,
+                     describe(expected), (refined_vector === abandoned) ? ", the result of the abandoned set" : ""));
+  endfunction
+
   // Result check, with every configuration set the block may have taken
   function automatic void check_result();
     expectation entry;
@@ -384,13 +404,12 @@
       return;
     end
     entry = pending.pop_front();
+    if (entry.defaults_required) check_defaults(entry);
     latency = int'(cycle - entry.accepted_cycle);
     if (latency > max_latency) max_latency = latency;
     if (latency < min_latency) min_latency = latency;
     match = -1;
-    // Sets only follow each other, except that a copy of the words from before a register reset
-    // brings an older set back, so the floor holds within the blocks taken since the last one.
-    if (entry.epoch != floor_epoch) config_floor = 0;
+    // Sets only follow each other
     for (int index = (entry.lowest > config_floor) ? entry.lowest : config_floor; index <= entry.highest; index++) begin
       if (match < 0 && refined_vector === entry.search.result(registers.sets[index])) match = index;
       if (match < 0 && entry.band_free && entry.search.possible(refined_vector, registers.sets[index])) match = index;
@@ -414,7 +433,6 @@
         $display("block %0d accepted in cycle %0d, out in cycle %0d (set %0d): %s", entry.block, entry.accepted_cycle, cycle,
                  match, describe(refined_vector));
       config_floor = match;
-      floor_epoch = entry.epoch;
       if (!set_uses.exists(match)) set_uses[match] = 0;
       set_uses[match]++;
     end
@@ -429,7 +447,8 @@
     entry.block = driven_block;
     entry.accepted_cycle = cycle;
     entry.band_free = driven_probe;
-    entry.epoch = stale_epoch;
+    entry.accepted_time = $realtime;
+    entry.defaults_required = defaults_required;
     registers.candidates(entry.lowest, entry.highest);
     if (!entry.search.defined && !driven_probe) fail($sformatf("block %0d accepted while its band was not loaded", driven_block));
     if (compare_set >= 0 && entry.search.result(registers.sets[compare_set]) !== entry.search.result(registers.sets[entry.highest]))
@@ -576,6 +595,7 @@
     end
     if (config_edges_after_rise == 3) begin
       config_release_cycle = cycle;
+      config_release_time = $realtime;
       config_closed = 1'b0;
     end
   end
@@ -670,15 +690,14 @@
   endfunction
 
   // STATUS: core_configured always 1, update_pending only after a write, and then as the
-  // reference's dirty bit at the edge that took the read. A STATUS of 0 after a register reset
-  // says nothing of the core's copy until the round of the defaults is over.
+  // reference's dirty bit at the edge that took the read
   function automatic void status_read(input logic [31:0] status);
     if (status[31:1] !== 31'b1) fail($sformatf("STATUS reads %h, expected core_configured 1 and no other bit but update_pending", status));
     if (status[0] === 1'b1 && !registers.pending_allowed)
       fail($sformatf("STATUS reads %h with no THRESHOLD or WEIGHT write pending", status));
     if (model_on && status[0] !== model_pending)
       fail($sformatf("STATUS reads update_pending %b, the handshake's dirty bit was %b", status[0], model_pending));
-    if (status[0] === 1'b0 && !registers.stale) registers.all_copied();
+    if (status[0] === 1'b0) registers.all_copied();
   endfunction
 
   always @(negedge reg_rst_n) begin
@@ -2363,9 +2382,8 @@
     stop_reg_clock();
     old_set = registers.newest();
 
-    // The core side takes the reset on core_clk. While the register side requests, the core side
-    // still sees the request for the frozen words after Rc and copies them, and blocks use them
-    // until the round of the defaults. While it releases, the core keeps the defaults.
+    // The core side takes the reset on core_clk and sees no request after Rc, whether the register
+    // side requests or releases, so blocks use the defaults until reg_clk runs again.
     wait_cycles(3);
     #0.37;
     reg_rst_n = 1'b0;
@@ -2383,12 +2401,12 @@
     while (pending.size() > 0 && !abort) @(negedge core_clk);
     $display("blocks taken %s used set %0d, the frozen words are set %0d and the defaults set %0d", moment, config_floor,
              old_set, registers.reset_set);
-    if (registers.stale && variant) fail($sformatf("bench: the core copied the frozen words %s", moment));
-    if (!registers.stale && !variant) fail($sformatf("bench: the core did not copy the frozen words %s", moment));
+    if (config_floor != registers.reset_set)
+      fail($sformatf("blocks taken %s used set %0d, not the defaults", moment, config_floor));
 
     // reg_clk runs again. A block taken as the round of the defaults completes must use the
-    // defaults. After the frozen words, it is taken before any write, so that only the round can
-    // have brought them. After the release phase, the THRESHOLD write waits at the port from Rr.
+    // defaults. While it requested, the block is taken before any write. After the release phase,
+    // the THRESHOLD write waits at the port from Rr.
     wait_cycles(20);
     #0.43;
     start_reg_clock();
@@ -2422,6 +2440,104 @@
     if (differing != 2) fail("bench: blocks after the clock stop do not tell the written values from the defaults");
   endtask
 
+  // Short register resets in the request phase of a WEIGHT write. The pulse is 1 ns long, with no
+  // reg_clk edge in it, so the register side still requests when the core side leaves reset at Rc.
+  // Every block taken after Rc must use the defaults, both before the register side's round of the
+  // defaults reaches the core and after it. The first case runs with both clocks, the second with
+  // reg_clk stopped from before the pulse until well after Rc.
+  task automatic test_reg_reset_short();
+    short_register_reset(1'b0, 56);
+    short_register_reset(1'b1, 60);
+  endtask
+
+  task automatic short_register_reset(input bit stop_clock, input int bx);
+    scene source;
+    configuration_t written;
+    logic [39:0] vector;
+    int block;
+    int index;
+    int after;
+    longint edges_at_fall;
+    bit request_at_fall;
+
+    short_case = stop_clock ? "short register reset with reg_clk stopped" :
+                 $sformatf("short register reset with reg_clk at %0.3f ns", reg_period);
+
+    // THRESHOLD 0x0039_0023 and every WEIGHT away from the defaults, copied into the core
+    source = new(TEXTURE, 32'h6300 + bx, -17, -2, 2);
+    load_band(source, make_vector(-34, -4, bx, 162), block);
+    written = spread_set(30, 35, 57);
+    write_configuration(written);
+    wait_copied();
+
+    // Its vectors have a norm of 36 to 39, class 1 of the abandoned set and class 2 of the defaults
+    abandoned_set = written;
+    abandoned_set.weight[1][0] = 16'h0AF8;
+
+    // The write is acknowledged at edge n and raises the request at n + 1, where the monitor
+    // takes the access
+    @(negedge reg_clk);
+    config_write = 1'b1;
+    config_addr = weight_address(1, 0);
+    config_wdata = 32'h0000_0AF8;
+    config_req = 1'b1;
+    @(posedge config_ack);
+    @(posedge reg_clk);
+    if (stop_clock) stop_reg_clock();
+    else #0.3;
+    config_req = 1'b0;
+    edges_at_fall = reg_cycle;
+    request_at_fall = model_request === 1'b1;
+    round_copy_time = -1.0;
+    reg_restart_time = -1.0;
+    reg_rst_n = 1'b0;
+    #1.0;
+    reg_rst_n = 1'b1;
+    $display("%s: reg_rst_n low for 1 ns in cycle %0d, block %0d", short_case, cycle, vectors_accepted);
+    if (reg_cycle != edges_at_fall) fail($sformatf("bench: %0d reg_clk edges in the register reset pulse", reg_cycle - edges_at_fall));
+    if (!request_at_fall) fail("bench: the register side was not requesting when reg_rst_n fell");
+
+    // Blocks from Rc + 16 on, later than the copy at Rc + 4 that a request from before the reset
+    // would bring, until two blocks have been taken after the round
+    while (config_release_cycle < 0) @(negedge core_clk);
+    while (cycle < config_release_cycle + 15) @(negedge core_clk);
+    defaults_required = 1'b1;
+    reg_clock_held = stop_clock;
+    blocks_before_round = 0;
+    blocks_after_round = 0;
+    blocks_reg_stopped = 0;
+    index = 0;
+    after = 0;
+    fork
+      while (after < 2 && index < 30 && !abort) begin
+        vector = make_vector(-35 + index % 3, -4 + index % 2, bx, 162);
+        send_vector(vector, block + index);
+        index++;
+        if (round_copy_time >= 0.0 && accept_times[accept_times.size() - 1] > round_copy_time) after++;
+      end
+      if (stop_clock) begin
+        while (cycle < config_release_cycle + 450) @(negedge core_clk);
+        #0.37;
+        reg_restart_time = $realtime;
+        start_reg_clock();
+      end
+    join
+    next_block = block + index;
+    drain();
+    defaults_required = 1'b0;
+    reg_clock_held = 1'b0;
+    if (round_copy_time < 0.0) fail($sformatf("bench: %s: the round of the defaults never reached the core", short_case));
+    else
+      $display("%s: round of the defaults at Rc + %0d, %0d blocks before it, %0d after it, %0d with reg_clk stopped",
+               short_case, $rtoi((round_copy_time - config_release_time) / core_period + 0.5), blocks_before_round,
+               blocks_after_round, blocks_reg_stopped);
+    if (blocks_before_round == 0) fail($sformatf("bench: %s: no block taken between Rc and the round of the defaults", short_case));
+    if (blocks_after_round == 0) fail($sformatf("bench: %s: no block taken after the round of the defaults", short_case));
+    if (stop_clock && blocks_reg_stopped == 0) fail($sformatf("bench: %s: no block taken while reg_clk was stopped", short_case));
+    check_register(weight_address(1, 0));
+    check_register(ADDRESS_STATUS);
+  endtask
+
   // Test mode at the tester's rate, with scan_en low up to the shift cycles at the end. Each
   // reset pin acts at its clock's edges, so a port keeps its value when the pin falls between
   // edges and drops at the next edge of its clock. The core side of the configuration no longer
@@ -2681,6 +2797,7 @@
       "held_vector": vector_through_reset();
       "reg_ratios": test_reg_ratios();
       "clock_stops": test_clock_stops();
+      "reg_reset_short": test_reg_reset_short();
       "test_mode": test_test_mode();
       default: fail($sformatf("unknown test %s", name));
     endcase

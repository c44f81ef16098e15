`timescale 1ns/1ps
// Self-checking top-level testbench of propus_bme.
module propus_bme_tb;
  import bme_model::*;
  import bme_bench::*;

  localparam int FRONT_CYCLES = 96;
  localparam int SEARCH_END = 98;
  localparam int SEQUENTIAL = 0;
  localparam int AHEAD = 1;

  // Clocks and resets
  real core_period;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Ports
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic fill_frame = 1'b0;
  logic [3:0] fill_column = '0;
  logic [4:0] fill_row = '0;
  logic [255:0] fill_data = '0;
  logic initial_valid = 1'b0;
  wire initial_ready;
  logic [39:0] initial_vector = '0;
  wire refined_valid;
  logic refined_ready = 1'b0;
  wire [63:0] refined_vector;
  logic config_req = 1'b0;
  logic config_write = 1'b0;
  logic [11:0] config_addr = '0;
  logic [31:0] config_wdata = '0;
  wire config_ack;
  wire [31:0] config_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  propus_bme dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_frame(fill_frame),
    .fill_column(fill_column),
    .fill_row(fill_row),
    .fill_data(fill_data),
    .initial_valid(initial_valid),
    .initial_ready(initial_ready),
    .initial_vector(initial_vector),
    .refined_valid(refined_valid),
    .refined_ready(refined_ready),
    .refined_vector(refined_vector),
    .config_req(config_req),
    .config_write(config_write),
    .config_addr(config_addr),
    .config_wdata(config_wdata),
    .config_ack(config_ack),
    .config_rdata(config_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generation
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset so its edges never line up with core_clk.
  // A run may set another period to try the handshake at other clock ratios.
  real reg_period;

  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) reg_period = 10.0;
    #3.137;
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Bench state
  string test_name;
  longint cycle = 0;
  longint reg_cycle = 0;
  longint last_ack_cycle = 0;
  int fills_accepted = 0;
  int vectors_accepted = 0;
  int results_transferred = 0;
  int acks = 0;
  logic [31:0] ack_data = '0;
  longint last_fill_cycle = -10;
  longint last_accept_cycle = -1000;
  longint last_progress_cycle = 0;
  longint hold_until = -1;
  int next_block = 0;
  int config_floor = 0;
  int max_latency = 0;
  int min_latency = 1 << 30;
  int waits_after_fill = 0;
  int held_cycles = 0;
  int ready_percent = 100;
  bit abort = 1'b0;
  bit verbose = 1'b0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  bit core_reset_seen = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [63:0] previous_vector = '0;
  bit previous_ack = 1'b0;
  bit path_empty = 1'b0;
  bit free_fill = 1'b0;
  fill_t driven_fill;
  int driven_block = 0;
  longint accept_cycles[$];
  int set_uses[int];
  int known_x[int];
  int known_y[int];
  expectation pending[$];
  band_image band;
  register_model registers;
  fetch_rules rules;

  initial begin
    band = new();
    registers = new();
    rules = new();
  end

  function automatic bit column_blocked(input int column, input logic [39:0] vector);
    int position;
    position = int'(vector[30:22]) % 8;
    return wrap(column - 2 * position + 6, 16) < 14;
  endfunction

  // Result check, with every configuration set the block may have taken
  function automatic void check_result();
    expectation entry;
    logic [63:0] expected;
    int latency;
    int match;
    if (pending.size() == 0) begin
      fail($sformatf("refined vector %h without an accepted initial vector (%s)", refined_vector, describe(refined_vector)));
      return;
    end
    entry = pending.pop_front();
    latency = int'(cycle - entry.accepted_cycle);
    if (latency > max_latency) max_latency = latency;
    if (latency < min_latency) min_latency = latency;
    match = -1;
    for (int index = (entry.lowest > config_floor) ? entry.lowest : config_floor; index <= entry.highest; index++) begin
      if (match < 0 && refined_vector === entry.search.result(registers.sets[index])) match = index;
    end
    if (match < 0) begin
      expected = entry.search.result(registers.sets[entry.highest]);
      fail($sformatf("block %0d vector %h: refined %h (%s), expected %h (%s)%s", entry.block, entry.vector,
                     refined_vector, describe(refined_vector), expected, describe(expected),
                     (entry.highest > entry.lowest) ? $sformatf(" or another of sets %0d..%0d", entry.lowest, entry.highest) : ""));
    end
    else begin
      if (verbose)
        $display("block %0d accepted in cycle %0d, out in cycle %0d (set %0d): %s", entry.block, entry.accepted_cycle, cycle,
                 match, describe(refined_vector));
      config_floor = match;
      if (!set_uses.exists(match)) set_uses[match] = 0;
      set_uses[match]++;
    end
  endfunction

  function automatic void accept_vector();
    expectation entry;
    logic [63:0] result;
    entry = new();
    entry.search = new(band, initial_vector);
    entry.vector = initial_vector;
    entry.block = driven_block;
    entry.accepted_cycle = cycle;
    entry.lowest = registers.copied;
    entry.highest = registers.newest();
    if (!entry.search.defined) fail($sformatf("block %0d accepted while its band was not loaded", driven_block));
    if (known_x.exists(driven_block)) begin
      result = entry.search.result(registers.sets[entry.highest]);
      if (int'(signed'(result[10:0])) != known_x[driven_block] || int'(signed'(result[21:11])) != known_y[driven_block])
        fail($sformatf("block %0d: model picks (%0d, %0d), the picture was made for (%0d, %0d)", driven_block,
                       signed'(result[10:0]), signed'(result[21:11]), known_x[driven_block], known_y[driven_block]));
    end
    rules.vector_accepted(driven_block);
    pending.push_back(entry);
    accept_cycles.push_back(cycle);
    last_accept_cycle = cycle;
    vectors_accepted++;
  endfunction

  function automatic void accept_fill();
    rules.fill_accepted(driven_fill, vectors_accepted);
    band.fill(fill_frame, int'(fill_column), int'(fill_row), fill_data);
    if (fill_row < 5'd20) begin
      foreach (pending[index]) begin
        if (cycle < pending[index].accepted_cycle + SEARCH_END && column_blocked(int'(fill_column), pending[index].vector) &&
            pending[index].accepted_cycle + SEARCH_END > hold_until)
          hold_until = pending[index].accepted_cycle + SEARCH_END;
      end
    end
    last_fill_cycle = cycle;
    fills_accepted++;
  endfunction

  // Core port monitor
  always @(posedge core_clk) begin
    bit fill_taken;
    bit vector_taken;
    bit result_taken;
    cycle++;
    fill_taken = fill_valid === 1'b1 && fill_ready === 1'b1;
    vector_taken = initial_valid === 1'b1 && initial_ready === 1'b1;
    result_taken = refined_valid === 1'b1 && refined_ready === 1'b1;

    if (core_checks) begin
      if ($isunknown({fill_ready, initial_ready, refined_valid}))
        fail($sformatf("unknown core control output: fill_ready %b initial_ready %b refined_valid %b", fill_ready, initial_ready, refined_valid));
      if (core_rst_n !== 1'b1 && (fill_ready !== 1'b0 || initial_ready !== 1'b0 || refined_valid !== 1'b0))
        fail("core port ready or valid during core reset");
      if (refined_valid === 1'b1 && $isunknown(refined_vector))
        fail($sformatf("unknown bits in refined_vector %h", refined_vector));

      // Output handshake
      if (previous_valid && !previous_ready && !core_reset_seen && core_rst_n === 1'b1) begin
        if (refined_valid !== 1'b1) fail("refined_valid dropped without a transfer");
        else if (refined_vector !== previous_vector)
          fail($sformatf("refined_vector changed from %h to %h while waiting for refined_ready", previous_vector, refined_vector));
      end

      // Conditions for initial_ready
      if (initial_ready === 1'b1) begin
        if (cycle - last_accept_cycle < FRONT_CYCLES)
          fail($sformatf("initial_ready %0d cycles after the last acceptance", cycle - last_accept_cycle));
        if (pending.size() >= 2)
          fail($sformatf("initial_ready with %0d results outstanding", pending.size()));
        if (last_fill_cycle == cycle - 1)
          fail("initial_ready in the cycle after a fill was accepted");

        // A held fill leaves the fill register at E99 at the earliest and is written after that
        if (cycle <= hold_until + 2)
          fail($sformatf("initial_ready while a held fill is still in the fill path (held until cycle %0d)", hold_until));
      end

      if (initial_valid === 1'b1 && last_fill_cycle == cycle - 1) waits_after_fill++;
      if (fill_valid === 1'b1 && cycle <= hold_until) held_cycles++;

      // A held fill occupies the fill register
      if (fill_ready === 1'b1 && cycle <= hold_until)
        fail($sformatf("fill_ready while a fill into a column under search is held (until cycle %0d)", hold_until));

      // A fill into a free column, taken while the fill path was empty, leaves the register
      // at once, so the port takes the next fill in the following cycle.
      if (free_fill && !core_reset_seen && core_rst_n === 1'b1 && fill_ready !== 1'b1)
        fail("fill_ready low after a fill into a free column was taken with the fill path empty");
    end

    // initial_ready high means that the fill path was empty after the edge before
    if (initial_ready === 1'b1) path_empty = 1'b1;

    if (result_taken) begin
      check_result();
      results_transferred++;
      last_progress_cycle = cycle;
    end
    if (vector_taken) begin
      accept_vector();
      last_progress_cycle = cycle;
    end
    if (fill_taken) begin
      accept_fill();
      last_progress_cycle = cycle;
    end

    // After a vector is taken the port may pause for a cycle, which the specification leaves free.
    free_fill = fill_taken && path_empty && !vector_taken && fill_row < 5'd20 && hold_until < cycle;
    path_empty = path_empty && !fill_taken;

    previous_valid = refined_valid === 1'b1;
    previous_ready = refined_ready === 1'b1;
    previous_vector = refined_vector;
    core_reset_seen = 1'b0;
  end

  // A core reset empties the engine and leaves the band undefined.
  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    path_empty = 1'b0;
    if (core_checks) begin
      pending.delete();
      band.forget();
      rules = new();
      hold_until = -1;
      last_accept_cycle = -1000;
      last_fill_cycle = -10;
      registers.copied = registers.newest();
    end
  end

  // Register port monitor
  always @(posedge reg_clk) begin
    reg_cycle++;
    if (reg_checks) begin
      if ($isunknown(config_ack) || $isunknown(config_rdata))
        fail($sformatf("unknown register port output: config_ack %b config_rdata %h", config_ack, config_rdata));
      if (reg_rst_n !== 1'b1 && (config_ack !== 1'b0 || config_rdata !== 32'b0))
        fail("config_ack or config_rdata during register reset");
      if (config_ack !== 1'b1 && config_rdata !== 32'b0)
        fail($sformatf("config_rdata %h without config_ack", config_rdata));
      if (config_ack === 1'b1 && config_req !== 1'b1)
        fail("config_ack without a request");
      if (config_ack === 1'b1 && previous_ack)
        fail("config_ack high for two cycles");
    end
    if (config_ack === 1'b1 && config_req === 1'b1 && !previous_ack) begin
      registers.acknowledged();
      if (config_write) registers.write(config_addr, config_wdata, $realtime);
      ack_data = config_rdata;
      last_ack_cycle = reg_cycle;
      acks++;
    end
    previous_ack = config_ack === 1'b1;
  end

  always @(negedge reg_rst_n) begin
    if (reg_checks) registers.register_reset($realtime);
  end

  // Output backpressure
  always @(negedge core_clk) begin
    refined_ready = $urandom_range(0, 99) < ready_percent;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (core_checks && cycle - last_progress_cycle > 20000) begin
      fail("watchdog: no transfer on any core port for 20000 cycles");
      finish_run();
    end
  end

  // Drivers. They change inputs at the falling edge of their clock.
  task automatic send_fills(input fill_t tiles[$]);
    int start;
    foreach (tiles[index]) begin
      if (abort) break;
      driven_fill = tiles[index];
      fill_frame = tiles[index].frame;
      fill_column = tiles[index].column;
      fill_row = tiles[index].row;
      fill_data = tiles[index].data;
      fill_valid = 1'b1;
      start = fills_accepted;
      while (fills_accepted == start && !abort) @(negedge core_clk);
    end
    fill_valid = 1'b0;
  endtask

  task automatic send_vector(input logic [39:0] vector, input int block);
    int start;
    driven_block = block;
    initial_vector = vector;
    initial_valid = 1'b1;
    start = vectors_accepted;
    while (vectors_accepted == start && !abort) @(negedge core_clk);
    initial_valid = 1'b0;
  endtask

  task automatic wait_accepted(input int count);
    while (vectors_accepted < count && !abort) @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Register accesses hold the request until the acknowledge is sampled.
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int latency);
    int start;
    start = acks;
    config_write = write;
    config_addr = address;
    config_wdata = data;
    config_req = 1'b1;
    latency = 0;
    while (acks == start) begin
      @(negedge reg_clk);
      latency++;
      if (latency > 200) begin
        fail($sformatf("register access to %h not acknowledged", address));
        break;
      end
    end
    read_data = ack_data;
    config_req = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int latency;
    register_access(1'b1, address, data, unused, latency);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int latency;
    register_access(1'b0, address, 32'b0, data, latency);
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    if (address == ADDRESS_STATUS) begin
      read_status(data);
      return;
    end
    read_register(address, data);
    if (data !== registers.read(address))
      fail($sformatf("register %h reads %h, expected %h", address, data, registers.read(address)));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
    if (status[31:2] !== '0) fail($sformatf("STATUS reads %h, unused bits set", status));
  endtask

  // Poll STATUS until the core holds every written value
  task automatic wait_copied();
    logic [31:0] status;
    for (int attempt = 0; attempt < 60; attempt++) begin
      read_status(status);
      if (status[1:0] === 2'b10) begin
        registers.all_copied();
        return;
      end
    end
    fail($sformatf("STATUS stays %b, the core never took the configuration", status[1:0]));
  endtask

  task automatic write_configuration(input configuration_t configuration);
    write_register(ADDRESS_THRESHOLD, {4'hA, configuration.threshold_high, 4'h5, configuration.threshold_low});
    for (int group = 0; group < CLASSES; group++)
      for (int ring = 0; ring < RINGS; ring++)
        write_register(weight_address(group, ring), {16'hFFFF, configuration.weight[group][ring]});
  endtask

  // Fetch unit. A block row starts with a full band load after the previous row's last
  // vector. Block m then adds the two tile columns 2 bx + 6 and 2 bx + 7, sent after vector
  // m - 1 (SEQUENTIAL) or ahead of vector m - 1, once vector m - 2 was accepted (AHEAD).
  function automatic void block_tiles(input scene source, input logic [39:0] vectors[$], input int index,
                                      input int block, input bit frame_by_frame, ref fill_t tiles[$]);
    int bx;
    int previous_bx;
    tiles.delete();
    if (index == 0 || index >= vectors.size()) return;
    bx = int'(vectors[index][30:22]);
    previous_bx = int'(vectors[index - 1][30:22]);
    if (bx == previous_bx) return;
    if (bx != previous_bx + 1) fail("bench: blocks of a row must stay or advance by one");
    column_tiles(source, 2 * bx + 6, 2 * bx + 7, int'(vectors[index][39:31]), block, 1'b0, frame_by_frame, tiles);
    rules.plan(block, tiles.size());
  endfunction

  function automatic void band_tiles(input scene source, input logic [39:0] vector, input int block,
                                     input bit frame_by_frame, ref fill_t tiles[$]);
    int bx;
    tiles.delete();
    bx = int'(vector[30:22]);
    column_tiles(source, 2 * bx - 8, 2 * bx + 7, int'(vector[39:31]), block, 1'b1, frame_by_frame, tiles);
    rules.plan(block, tiles.size());
  endfunction

  task automatic run_row(input scene source, input logic [39:0] vectors[$], input int order, input bit frame_by_frame);
    fill_t tiles[$];
    int first;
    first = next_block;
    next_block += vectors.size();
    rules.alternate = !frame_by_frame;

    wait_accepted(first);
    band_tiles(source, vectors[0], first, frame_by_frame, tiles);
    send_fills(tiles);
    if (order == AHEAD) begin
      block_tiles(source, vectors, 1, first + 1, frame_by_frame, tiles);
      send_fills(tiles);
    end

    for (int index = 0; index < vectors.size(); index++) begin
      if (abort) return;
      if (order == AHEAD) begin
        if (index > 0) begin
          wait_accepted(first + index);
          block_tiles(source, vectors, index + 1, first + index + 1, frame_by_frame, tiles);
          send_fills(tiles);
        end
      end
      else begin
        wait_accepted(first + index);
        block_tiles(source, vectors, index, first + index, frame_by_frame, tiles);
        send_fills(tiles);
      end
      send_vector(vectors[index], first + index);
    end
  endtask

  // End of a run
  task automatic finish_run();
    if (test_name == "workload") report_figures();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((pending.size() > 0 || initial_valid || fill_valid) && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (pending.size() > 0) fail($sformatf("%0d results never came out", pending.size()));
    wait_cycles(300);
  endtask

  function automatic void report_sets();
    string line;
    line = "configuration sets used:";
    foreach (set_uses[index]) line = {line, $sformatf(" set %0d by %0d blocks,", index, set_uses[index])};
    $display("%s", line);
  endfunction

  // Vectors near twice the scene's motion, so that a known location wins
  function automatic logic [39:0] near_vector(input scene source, input int spread, input int bx, input int by);
    return make_vector(2 * source.motion_x + $urandom_range(0, 2 * spread) - spread,
                       2 * source.motion_y + $urandom_range(0, 2 * spread) - spread, bx, by);
  endfunction

  function automatic logic [39:0] random_vector(input int limit_x, input int limit_y, input int bx, input int by);
    return make_vector($urandom_range(0, 2 * limit_x) - limit_x, $urandom_range(0, 2 * limit_y) - limit_y, bx, by);
  endfunction

  // Tests

  task automatic test_workload();
    scene source;
    logic [39:0] vectors[$];
    source = new(TEXTURE, 32'h1001, 6, -3, 2);
    for (int index = 0; index < 24; index++) begin
      case (index % 6)
        4: vectors.push_back(random_vector(3, 2, 3 + index, 37));
        5: vectors.push_back(random_vector(100, 60, 3 + index, 37));
        default: vectors.push_back(near_vector(source, 7, 3 + index, 37));
      endcase
    end
    run_row(source, vectors, SEQUENTIAL, 1'b0);
    drain();

    // Fills follow each vector with the frames alternating and refined_ready stays high,
    // so the specification's block rate and exact latency apply.
    for (int index = 5; index < accept_cycles.size(); index++)
      if (accept_cycles[index] - accept_cycles[index - 1] > 106)
        fail($sformatf("block %0d taken %0d cycles after the one before, more than 106", index,
                       accept_cycles[index] - accept_cycles[index - 1]));
    if (min_latency != 109 || max_latency != 109)
      fail($sformatf("latency from %0d to %0d cycles, expected 109", min_latency, max_latency));
  endtask

  // Throughput in steady state, from the fifth block on, and the longest latency
  function automatic int steady_cycles_per_block();
    int blocks;
    int first;
    longint span;
    blocks = accept_cycles.size();
    if (blocks < 2) return 0;
    first = (blocks > 6) ? 4 : 0;
    span = accept_cycles[blocks - 1] - accept_cycles[first];
    return int'((span + blocks - first - 2) / (blocks - first - 1));
  endfunction

  function automatic void report_figures();
    if (accept_cycles.size() < 2) return;
    $display("FIGURE cycles_per_block %0d", steady_cycles_per_block());
    $display("FIGURE latency_cycles %0d", max_latency);
  endfunction

  task automatic test_backpressure();
    scene source;
    logic [39:0] vectors[$];
    int edge_x[8] = '{88, 89, 90, 91, -88, -89, -90, -120};
    int edge_y[8] = '{56, 57, 58, 59, -56, -57, -58, -80};
    source = new(TEXTURE, 32'h2002, 41, -25, 3);
    for (int index = 0; index < 22; index++) begin
      case (index % 4)
        0: vectors.push_back(near_vector(source, 9, 40 + index, 100));
        1: vectors.push_back(make_vector(edge_x[(index / 4) % 8], edge_y[(index / 4 + 3) % 8], 40 + index, 100));
        2: vectors.push_back(random_vector(120, 80, 40 + index, 100));
        default: vectors.push_back(make_vector(-edge_x[(index / 4 + 5) % 8], -edge_y[(index / 4) % 8], 40 + index, 100));
      endcase
    end
    fork
      run_row(source, vectors, SEQUENTIAL, 1'b0);
      begin
        // Random, long stalls and open stretches
        while (next_block == 0 || vectors_accepted < next_block) begin
          ready_percent = 40;
          wait_cycles(400);
          ready_percent = 0;
          wait_cycles(350);
          ready_percent = 85;
          wait_cycles(300);
        end
        ready_percent = 100;
      end
    join
    drain();
  endtask

  task automatic test_frame_order();
    scene first_scene;
    scene second_scene;
    logic [39:0] vectors[$];
    fill_t dropped[$];
    first_scene = new(TEXTURE, 32'h3003, -9, 5, 4);
    second_scene = new(NOISE, 32'h3004);
    for (int index = 0; index < 10; index++) vectors.push_back(near_vector(first_scene, 8, 60 + index, 5));
    run_row(first_scene, vectors, SEQUENTIAL, 1'b1);

    // Rows 20 to 31 must be dropped
    for (int row = 20; row < 32; row++) begin
      fill_t tile;
      tile = make_tile(second_scene, row[0], row, 3, 5, next_block, 1'b1);
      tile.row = 5'(row);
      dropped.push_back(tile);
    end

    vectors.delete();
    for (int index = 0; index < 8; index++) vectors.push_back(random_vector(60, 40, 60 + index, 6));
    wait_accepted(next_block);
    rules.plan(next_block, dropped.size());
    send_fills(dropped);
    run_row(second_scene, vectors, SEQUENTIAL, 1'b1);
    drain();
  endtask

  task automatic test_core_reset();
    scene source;
    logic [39:0] vectors[$];
    logic [39:0] restart[$];
    fill_t tiles[$];
    configuration_t configuration;
    logic [31:0] status;
    int first;

    // Non-default configuration, which must survive
    configuration = default_configuration();
    configuration.threshold_low = 12'd9;
    configuration.threshold_high = 12'd40;
    for (int group = 0; group < CLASSES; group++)
      for (int ring = 0; ring < RINGS; ring++)
        configuration.weight[group][ring] = 16'(357 * (group + 1) * ring + 13 * group);
    write_configuration(configuration);
    wait_copied();

    source = new(TEXTURE, 32'h4004, -4, 7, 3);
    for (int index = 0; index < 16; index++) vectors.push_back(near_vector(source, 10, 200 + index, 80));
    fork
      run_row(source, vectors, SEQUENTIAL, 1'b0);
      begin
        ready_percent = 30;
        while (!(vectors_accepted >= 5 && fill_valid && pending.size() >= 2)) @(negedge core_clk);

        // An update is still in progress when the reset arrives
        ready_percent = 5;
        write_register(weight_address(1, 1), 32'd3333);
        #0.217;
        abort = 1'b1;
        core_rst_n = 1'b0;
        $display("core reset in cycle %0d with %0d blocks in flight, fill_valid %b, during an update", cycle,
                 pending.size(), fill_valid);
      end
    join

    // Register side keeps running, the core reports that it lost its copy
    fork
      begin
        repeat (170) @(posedge core_clk);
      end
      begin
        repeat (7) @(negedge reg_clk);
        read_status(status);
        if (status[1] !== 1'b0) fail("STATUS core_configured still set during a core reset");
      end
    join
    #0.311;
    abort = 1'b0;
    ready_percent = 100;
    core_rst_n = 1'b1;

    // A fill and a vector wait at the port in the first cycle after the reset
    first = vectors_accepted;
    next_block = first + 8;
    for (int index = 0; index < 8; index++) restart.push_back(near_vector(source, 10, 210 + index, 80));
    band_tiles(source, restart[0], first, 1'b0, tiles);
    rules.alternate = 1'b1;
    fork
      send_fills(tiles);
      send_vector(restart[0], first);
    join
    for (int index = 1; index < restart.size(); index++) begin
      wait_accepted(first + index);
      block_tiles(source, restart, index, first + index, 1'b0, tiles);
      send_fills(tiles);
      send_vector(restart[index], first + index);
    end

    check_register(ADDRESS_THRESHOLD);
    for (int group = 0; group < CLASSES; group++)
      for (int ring = 0; ring < RINGS; ring++)
        check_register(weight_address(group, ring));
    read_status(status);
    if (status[1] !== 1'b1) fail("STATUS core_configured not set after the core reset");
    drain();
  endtask

  // Register reset pulse, then an access in the first register cycle after it
  task automatic register_reset_pulse(input string phase);
    logic [31:0] data;
    int latency;
    int set;
    reg_rst_n = 1'b0;
    set = registers.newest();
    $display("register reset %s in cycle %0d, block %0d", phase, cycle, vectors_accepted);
    #(2.73 * reg_period);
    reg_rst_n = 1'b1;

    register_access(1'b0, ADDRESS_THRESHOLD, 32'b0, data, latency);
    if (data !== registers.read(ADDRESS_THRESHOLD))
      fail($sformatf("THRESHOLD reads %h after the register reset, expected %h", data, registers.read(ADDRESS_THRESHOLD)));
    if (latency < 4)
      fail($sformatf("first access after the register reset acknowledged after %0d cycles, before a copy could finish", latency));
    $display("first access after the register reset %s took %0d register cycles", phase, latency);
    check_register(weight_address(2, 3));
    check_register(ADDRESS_STATUS);
  endtask

  task automatic test_reg_reset();
    scene source;
    logic [39:0] vectors[$];
    configuration_t configuration;
    logic [31:0] data;
    int latency;
    longint release_cycle;
    longint reset_cycle;
    longint taken_cycle = 0;

    configuration = default_configuration();
    configuration.threshold_low = 12'd20;
    configuration.threshold_high = 12'd31;
    for (int group = 0; group < CLASSES; group++)
      for (int ring = 0; ring < RINGS; ring++)
        configuration.weight[group][ring] = 16'(1777 + 4099 * group + 811 * ring);
    configuration.weight[1][4] = 16'd0;
    write_configuration(configuration);
    wait_copied();

    // Block 6 is the one taken during the first register reset. Its vector is in class 1 of
    // this set and in class 2 of the defaults, and the picture's match lies in ring 4.
    source = new(LOW_CONTRAST, 32'h5005, 3, 2, 0);
    for (int index = 0; index < 36; index++)
      vectors.push_back((index % 3 == 0) ? random_vector(20, 20, 300 + index, 200) : near_vector(source, 3, 300 + index, 200));
    vectors[6] = make_vector(15, 13, 306, 200);
    fork
      run_row(source, vectors, SEQUENTIAL, 1'b0);
      begin
        // With the configuration copied, about 30 cycles before the front frees up. The next
        // block is then taken after the held registers have their defaults and before the core
        // can copy them, and it must use the core's old set, never a mix with the defaults.
        while (!(vectors_accepted >= 6 && cycle - last_accept_cycle >= FRONT_CYCLES - 30)) @(negedge core_clk);
        #0.173;
        reset_cycle = cycle;
        register_reset_pulse("at rest");
        foreach (accept_cycles[index])
          if (accept_cycles[index] > reset_cycle && taken_cycle == 0) taken_cycle = accept_cycles[index];
        if (!(taken_cycle > reset_cycle + 12 && taken_cycle < reset_cycle + 55))
          fail($sformatf("bench: block taken %0d cycles after the register reset, outside the window before the copy",
                         taken_cycle - reset_cycle));
        for (int group = 0; group < CLASSES; group++)
          for (int ring = 0; ring < RINGS; ring++)
            check_register(weight_address(group, ring));

        // While the update of a write is in progress, at three points of the handshake
        for (int phase = 0; phase < 3; phase++) begin
          wait_accepted(vectors_accepted + 2);
          @(negedge reg_clk);
          write_register(weight_address(phase, 0), 32'(9000 + 1000 * phase));
          write_register(ADDRESS_THRESHOLD, (phase == 1) ? 32'h0 : {4'h0, 12'd4000, 4'h0, 12'd4000});
          repeat (1 + 3 * phase) @(negedge reg_clk);
          #(0.17 * reg_period);
          register_reset_pulse($sformatf("%0d cycles into an update", 1 + 3 * phase));
        end

        // In the cycle that acknowledges a write or a read, which the reset then aborts
        for (int write = 1; write >= 0; write--) begin
          string kind;
          kind = write ? "write" : "read";
          wait_accepted(vectors_accepted + 2);
          @(negedge reg_clk);
          fork
            register_access(write[0], write ? ADDRESS_THRESHOLD : ADDRESS_ID, {4'h0, 12'd4000, 4'h0, 12'd4000}, data, latency);
            begin
              @(posedge config_ack);
              #(0.11 * reg_period);
              reg_rst_n = 1'b0;
              $display("register reset during the acknowledge of a %s in cycle %0d", kind, cycle);
              #(2.73 * reg_period);
              reg_rst_n = 1'b1;
              release_cycle = reg_cycle;
            end
          join
          if (last_ack_cycle - release_cycle < 4)
            fail($sformatf("access after the register reset acknowledged %0d cycles after the reset", last_ack_cycle - release_cycle));
          if (!write && data !== ID_VALUE) fail($sformatf("ID reads %h after the register reset", data));
          check_register(ADDRESS_THRESHOLD);
        end
      end
    join
    drain();
    report_sets();
    if (!set_uses.exists(registers.newest())) fail("no block used the defaults after the register reset");
  endtask

  task automatic test_weights();
    scene source;
    logic [39:0] vectors[$];
    int writes;
    source = new(TEXTURE, 32'h6006, 2, -1, 40);
    for (int index = 0; index < 26; index++) begin
      case (index % 3)
        0: vectors.push_back(random_vector(2, 1, 400 + index, 30));
        1: vectors.push_back(near_vector(source, 6, 400 + index, 30));
        default: vectors.push_back(random_vector(30, 20, 400 + index, 30));
      endcase
    end
    writes = 0;
    fork
      run_row(source, vectors, SEQUENTIAL, 1'b0);
      begin
        while (next_block == 0 || vectors_accepted < next_block) begin
          if ($urandom_range(0, 4) == 0)
            write_register(ADDRESS_THRESHOLD, {4'h0, 12'($urandom_range(5, 40)), 4'h0, 12'($urandom_range(0, 12))});
          else
            write_register(weight_address($urandom_range(0, 2), $urandom_range(0, 4)), $urandom_range(0, 9000));
          writes++;
        end
      end
    join
    drain();
    $display("%0d configuration writes during %0d blocks", writes, vectors.size());
    report_sets();
    if (set_uses.num() < 3) fail("fewer than three configuration sets were seen in the results");
  endtask

  task automatic test_fill_ahead();
    scene source;
    logic [39:0] vectors[$];
    fill_t tiles[$];
    fill_t late;
    logic [95:0][4:0] reads;
    int late_row[int];
    int late_step[int];
    int first;
    int direction;
    int hy;
    int stored_column;
    int stored_row;
    int bank;
    int best;
    int chosen;

    for (int pass = 0; pass < 2; pass++) begin
      // Odd blocks take a far vector whose first step reads one of their two new tile
      // columns: the previous frame in the first pass, the next frame in the second.
      direction = pass ? 1 : -1;
      hy = pass ? -3 : 3;
      source = new(TEXTURE, 32'h7007 + pass, 40 * direction, hy, 1);
      vectors.delete();
      first = next_block;
      for (int index = 0; index < 9; index++) begin
        vectors.push_back(make_vector(80 * direction, 2 * hy, 120 + index, 40 + pass));
        if (index % 2 == 0) continue;
        known_x[first + index] = 80 * direction;
        known_y[first + index] = 2 * hy;
        late_row[index] = pass ? (BLOCK_TOP + 15 + hy) / TILE_HEIGHT : (BLOCK_TOP - hy) / TILE_HEIGHT;
        stored_tile(pass[0], wrap(2 * (120 + index) + 6, 16), late_row[index], stored_column, stored_row);
        bank = bank_of(stored_column, stored_row);

        // The block before reads that bank as late as possible
        best = -1;
        for (int hx_before = -8; hx_before <= 8; hx_before++)
          for (int hy_before = 1; hy_before <= 3; hy_before++) begin
            reads = bank_reads(16 * ((119 + index) % 8), hx_before, hy_before);
            for (int step = 95; step > best; step--)
              if (reads[step][bank]) begin
                best = step;
                vectors[index - 1] = make_vector(2 * hx_before, 2 * hy_before, 119 + index, 40 + pass);
              end
          end
        late_step[index] = best;
      end

      next_block += vectors.size();
      rules.alternate = 1'b0;
      wait_accepted(first);
      band_tiles(source, vectors[0], first, 1'b0, tiles);
      send_fills(tiles);
      send_vector(vectors[0], first);
      for (int index = 1; index < vectors.size(); index++) begin
        wait_accepted(first + index);
        block_tiles(source, vectors, index, first + index, 1'b0, tiles);
        if (index % 2 == 0) begin
          send_fills(tiles);
          send_vector(vectors[index], first + index);
          continue;
        end

        // Hold back the late tile until two cycles before the front frees up
        chosen = -1;
        foreach (tiles[tile_index])
          if (tiles[tile_index].frame == pass[0] && int'(tiles[tile_index].row) == late_row[index] &&
              int'(tiles[tile_index].column) == wrap(2 * (120 + index) + 6, 16))
            chosen = tile_index;
        late = tiles[chosen];
        tiles.delete(chosen);
        $display("block %0d: late tile frame %0d column %0d row %0d, its bank last read by block %0d in step %0d",
                 first + index, late.frame, late.column, late.row, first + index - 1, late_step[index]);
        send_fills(tiles);
        while (cycle < last_accept_cycle + FRONT_CYCLES - 2) @(negedge core_clk);
        tiles.delete();
        tiles.push_back(late);
        send_fills(tiles);
        send_vector(vectors[index], first + index);
        $display("block %0d: late tile in cycle %0d, vector in cycle %0d, %0d cycles after the block before", first + index,
                 last_fill_cycle, last_accept_cycle, accept_cycles[accept_cycles.size() - 1] - accept_cycles[accept_cycles.size() - 2]);
      end
    end
    drain();
  endtask

  task automatic test_alignments();
    scene source;
    logic [39:0] vectors[$];
    int hx;
    int hy;
    int vx;
    int vy;
    int bx;
    int first;
    configuration_t flat_weights;

    // Every x and y alignment of the window, across the band wrap, with odd vectors
    source = new(TEXTURE, 32'h8008, 13, -7, 0);
    first = next_block;
    for (int index = 0; index < 32; index++) begin
      hx = source.motion_x + (index % 8) - 4;
      hy = source.motion_y + (index / 8) - 2;
      vx = 2 * hx + ((index % 3 == 1) ? ((hx < 0) ? -1 : 1) : 0);
      vy = 2 * hy + ((index % 5 == 2) ? ((hy < 0) ? -1 : 1) : 0);
      bx = 6 + index / 8;
      known_x[first + index] = 2 * source.motion_x;
      known_y[first + index] = 2 * source.motion_y;
      vectors.push_back(make_vector(vx, vy, bx, 17));
    end
    run_row(source, vectors, SEQUENTIAL, 1'b0);

    // Clamped windows, the clamp boundary and negative odd vectors
    source = new(TEXTURE, 32'h8009, -46, 30, 1);
    vectors.delete();
    vectors.push_back(make_vector(-120, 80, 479, 269));
    vectors.push_back(make_vector(-89, 57, 479, 269));
    vectors.push_back(make_vector(-90, 58, 479, 269));
    vectors.push_back(make_vector(-1024, 1023, 480, 269));
    vectors.push_back(make_vector(-91, 59, 480, 269));
    vectors.push_back(make_vector(-27, -13, 481, 269));
    vectors.push_back(make_vector(-1, -1, 481, 269));
    vectors.push_back(make_vector(1023, -1024, 481, 269));
    vectors.push_back(make_vector(89, -57, 482, 269));
    vectors.push_back(make_vector(-97, 61, 482, 269));
    run_row(source, vectors, SEQUENTIAL, 1'b0);

    // Windows at the top of the band, over tile column 0. The first move right leaves bank 0
    // idle for a step while it still holds tile (1, 4), and the move down that follows needs
    // tile (0, 0) from it, which is word 0.
    source = new(TEXTURE, 32'h800d, -4, 30, 0);
    vectors.delete();
    first = next_block;
    vectors.push_back(make_vector(-8, 56, 64, 40));
    vectors.push_back(make_vector(-9, 57, 64, 40));
    for (int index = 0; index < 2; index++) begin
      known_x[first + index] = -8;
      known_y[first + index] = 60;
    end
    run_row(source, vectors, SEQUENTIAL, 1'b0);

    // Ties: with a texture of period 4 and motion (1, 1), every location with odd offsets
    // matches exactly, and with zero weights the first of them in spiral order must win.
    flat_weights = default_configuration();
    for (int group = 0; group < CLASSES; group++)
      for (int ring = 0; ring < RINGS; ring++)
        flat_weights.weight[group][ring] = 16'd0;
    wait_accepted(next_block);
    write_configuration(flat_weights);
    wait_copied();
    source = new(PERIODIC, 32'h800a, 1, 1, 0);
    vectors.delete();
    first = next_block;
    for (int index = 0; index < 8; index++) begin
      hx = (index % 2) + 2 * (index / 4);
      hy = (index / 2) % 2 - 2 * (index / 4);
      vectors.push_back(make_vector(2 * hx, 2 * hy, 250 + index / 3, 90));
      // Odd offsets from (1 - hx, 1 - hy): the first such location of the spiral
      known_x[first + index] = 2 * (hx + ((hx % 2 == 0) ? 1 : 0));
      known_y[first + index] = 2 * (hy + ((hy % 2 == 0) ? 1 : 0));
    end
    run_row(source, vectors, SEQUENTIAL, 1'b0);

    // Low contrast with zero weights gives random ties, a flat picture ties everywhere
    source = new(LOW_CONTRAST, 32'h800b, 0, 0, 0);
    vectors.delete();
    for (int index = 0; index < 6; index++) vectors.push_back(random_vector(6, 6, 20 + index / 2, 3));
    run_row(source, vectors, SEQUENTIAL, 1'b0);
    source = new(FLAT, 32'h800c);
    vectors.delete();
    first = next_block;
    for (int index = 0; index < 3; index++) begin
      vectors.push_back(random_vector(30, 30, 9, 4));
      known_x[first + index] = 2 * (int'(signed'(vectors[index][10:0])) / 2);
      known_y[first + index] = 2 * (int'(signed'(vectors[index][21:11])) / 2);
    end
    run_row(source, vectors, SEQUENTIAL, 1'b0);
    drain();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    int read_latency;
    int latency;
    logic [11:0] address;
    scene source;
    logic [39:0] vectors[$];

    // Identity and defaults
    wait_copied();
    register_access(1'b0, ADDRESS_ID, 32'b0, data, read_latency);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    check_register(ADDRESS_THRESHOLD);
    for (int group = 0; group < CLASSES; group++)
      for (int ring = 0; ring < RINGS; ring++)
        check_register(weight_address(group, ring));

    // Full address decode: every single-bit neighbour of three registers
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      check_register(ADDRESS_ID ^ 12'(1 << bit_index));
      check_register(ADDRESS_THRESHOLD ^ 12'(1 << bit_index));
      check_register(weight_address(1, 2) ^ 12'(1 << bit_index));
    end
    check_register(12'h00C);
    check_register(12'h04C);
    check_register(12'hFFC);

    // Write and read back, with the unused bits set
    write_register(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    check_register(ADDRESS_THRESHOLD);
    for (int group = 0; group < CLASSES; group++)
      for (int ring = 0; ring < RINGS; ring++) begin
        address = weight_address(group, ring);
        write_register(address, 32'h5A5A_0000 | 32'(16'h1111 * ring + 16'h0707 * group + 16'h8000 * (ring % 2)));
        check_register(address);
      end
    for (int group = 0; group < CLASSES; group++)
      for (int ring = 0; ring < RINGS; ring++)
        check_register(weight_address(group, ring));

    // Read-only and unmapped addresses ignore writes
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(12'h00C, 32'hFFFF_FFFF);
    write_register(12'h04C, 32'hFFFF_FFFF);
    write_register(12'h808, 32'h0000_0000);
    check_register(ADDRESS_ID);
    check_register(ADDRESS_THRESHOLD);
    check_register(12'h00C);
    check_register(12'h04C);

    // A written value is pending until the core has copied it
    wait_copied();
    write_register(ADDRESS_THRESHOLD, {4'h0, 12'd25, 4'h0, 12'd6});
    read_status(status);
    if (status[0] !== 1'b1) fail("STATUS update_pending clear right after a write");
    wait_copied();

    // A second write waits for the update, writes elsewhere do not
    register_access(1'b1, weight_address(0, 1), 32'd1234, data, latency);
    register_access(1'b1, weight_address(2, 4), 32'd4321, data, latency);
    if (latency < read_latency + 2) fail($sformatf("write during an update acknowledged after %0d cycles", latency));
    $display("register read %0d cycles, write during an update %0d cycles", read_latency, latency);
    register_access(1'b1, weight_address(1, 3), 32'd999, data, latency);
    register_access(1'b1, 12'h0F0, 32'd1, data, latency);
    if (latency > read_latency) fail($sformatf("write to an unmapped address waited %0d cycles during an update", latency));
    register_access(1'b0, weight_address(1, 3), 32'd0, data, latency);
    if (data !== 32'd999) fail($sformatf("WEIGHT_1_3 reads %h during its update", data));
    if (latency > read_latency) fail($sformatf("read waited %0d cycles during an update", latency));
    wait_copied();

    // The new weights steer the search
    source = new(NOISE, 32'h9009);
    for (int index = 0; index < 6; index++) vectors.push_back(random_vector(12, 12, 70 + index, 12));
    run_row(source, vectors, SEQUENTIAL, 1'b0);
    drain();
  endtask

  task automatic test_fill_hold();
    scene source;
    logic [39:0] vectors[$];
    source = new(TEXTURE, 32'ha00a, -30, 12, 2);
    for (int index = 0; index < 10; index++)
      vectors.push_back((index % 2) ? random_vector(120, 80, 33 + index, 61) : near_vector(source, 6, 33 + index, 61));
    ready_percent = 70;
    run_row(source, vectors, AHEAD, 1'b0);
    drain();
    ready_percent = 100;
    same_edge_fills();
  endtask

  // Every block is taken at the same edge as a next-frame fill of other content into one of
  // the tile columns it can read, over all 14 columns of its range and all eight values of
  // bx mod 8. The fill must stay in the fill register up to the block's E98. The next vector
  // waits at the port with no other fill, so initial_ready shows when the fill was written.
  // Each window is placed over the fill's tile, which the block loads some ten steps in.
  // Two more blocks of each value take a fill in the next cycle into the two columns just
  // outside the range, which must pass at once.
  task automatic same_edge_fills();
    scene source;
    scene other;
    logic [39:0] vectors[$];
    fill_t tiles[$];
    fill_t late[$];
    int hx;
    int bx;
    int block;
    int first;
    int shortest;

    source = new(TEXTURE, 32'ha00b, 3, -2, 1);
    other = new(NOISE, 32'ha00c);
    for (int phase = 0; phase < 8; phase++)
      for (int distance = 0; distance < 16; distance++) begin
        hx = 8 * distance - 52;
        if (hx > 44) hx = 44;
        if (hx < -44) hx = -44;
        vectors.push_back(make_vector(2 * hx, 0, 88 + phase, 50));
      end
    first = next_block;
    next_block += vectors.size();
    rules.alternate = 1'b1;
    shortest = 1 << 30;
    wait_accepted(first);
    band_tiles(source, vectors[0], first, 1'b0, tiles);
    send_fills(tiles);
    foreach (vectors[index]) begin
      if (abort) break;
      block = first + index;
      if (index > 0) begin
        block_tiles(source, vectors, index, block, 1'b0, tiles);
        send_fills(tiles);
      end

      // Counted as the next block's tile, which the fetch rules allow once this vector is taken
      bx = 88 + index / 16;
      late.delete();
      late.push_back(make_tile(other, 1'b1, 2 * bx - 6 + index % 16, 8, 50, block + 1, 1'b0));
      rules.plan(block + 1, 1);
      while (initial_ready !== 1'b1 && !abort) @(negedge core_clk);
      if (index % 16 < 14) begin
        fork
          send_fills(late);
          send_vector(vectors[index], block);
        join
        if (last_fill_cycle != last_accept_cycle)
          fail($sformatf("bench: fill in cycle %0d and vector in cycle %0d, not at one edge", last_fill_cycle, last_accept_cycle));
        if (index % 16 != 0 && accept_cycles[accept_cycles.size() - 1] - accept_cycles[accept_cycles.size() - 2] < shortest)
          shortest = int'(accept_cycles[accept_cycles.size() - 1] - accept_cycles[accept_cycles.size() - 2]);
      end
      else begin
        send_vector(vectors[index], block);
        send_fills(late);
        if (last_fill_cycle != last_accept_cycle + 1)
          fail($sformatf("bench: fill in cycle %0d, not in the cycle after the vector in cycle %0d", last_fill_cycle,
                         last_accept_cycle));
      end
    end
    drain();
    $display("same-edge fills: %0d blocks, the next vector taken %0d cycles after a held fill at the earliest",
             vectors.size(), shortest);
  endtask

  // Tile stacks across blocks. A row of zero vectors ends at bx 479, whose last leg runs
  // along oy = -4, and the next row starts at bx 0 after a full band reload. Then two pairs
  // of blocks in which the first step of the second block needs, in four banks, the very
  // word that the block before read last there: once across a row reload, where the
  // kept word holds the old row's pixels, and once inside a row, where the previous-frame
  // word is still good but the next-frame word moves with bx mod 8.
  task automatic test_tile_tags();
    scene first_row;
    scene second_row;
    logic [39:0] vectors[$];

    first_row = new(TEXTURE, 32'hb00b, 2, -1, 3);
    second_row = new(TEXTURE, 32'hb00c, -3, 2, 3);
    for (int bx = 472; bx < 480; bx++) vectors.push_back(make_vector(0, 0, bx, 20));
    run_row(first_row, vectors, SEQUENTIAL, 1'b0);
    vectors.delete();
    for (int bx = 0; bx < 4; bx++) vectors.push_back(make_vector(0, 0, bx, 21));
    run_row(second_row, vectors, SEQUENTIAL, 1'b0);

    // Across a row reload
    vectors.delete();
    for (int bx = 476; bx < 479; bx++) vectors.push_back(make_vector(6, -4, bx, 30));
    vectors.push_back(make_vector(-88, -48, 479, 30));
    run_row(first_row, vectors, SEQUENTIAL, 1'b0);
    vectors.delete();
    vectors.push_back(make_vector(-32, -56, 0, 31));
    for (int bx = 1; bx < 3; bx++) vectors.push_back(make_vector(-6, 4, bx, 31));
    run_row(second_row, vectors, SEQUENTIAL, 1'b0);

    // Inside a row, from bx mod 8 = 7 to 0
    vectors.delete();
    for (int bx = 5; bx < 10; bx++)
      vectors.push_back((bx == 7) ? make_vector(-88, -48, bx, 32) : (bx == 8) ? make_vector(-32, -56, bx, 32) :
                        make_vector(4, 2, bx, 32));
    run_row(second_row, vectors, SEQUENTIAL, 1'b0);
    drain();
  endtask

  // Fast pans. Half vectors of -44 and +44 across a row, with each block's columns sent
  // after the vector before and the frames alternating, must keep one block per 106
  // cycles and a latency of 109. The same pan with columns sent ahead, once vector m - 2
  // is taken, is then run for its rate, which the fetch unit obligations say is lower.
  // +pan_order=ahead applies the rate check to that order instead.
  task automatic test_pan();
    scene source;
    logic [39:0] vectors[$];
    int first;
    int order;
    string order_name;
    longint gap;
    longint longest;

    order = SEQUENTIAL;
    if ($value$plusargs("pan_order=%s", order_name) && order_name == "ahead") order = AHEAD;
    min_latency = 1 << 30;
    max_latency = 0;
    for (int pass = 0; pass < 2; pass++) begin
      source = new(TEXTURE, 32'hc00c + pass, pass ? 44 : -44, pass ? -5 : 6, 2);
      vectors.delete();
      for (int index = 0; index < 12; index++)
        vectors.push_back(make_vector(pass ? 88 + index % 2 : -88 - index % 2, pass ? -10 : 12, 300 + index, 50 + pass));
      first = accept_cycles.size();
      run_row(source, vectors, order, 1'b0);
      wait_accepted(next_block);
      longest = 0;
      for (int index = first + 2; index < accept_cycles.size(); index++) begin
        gap = accept_cycles[index] - accept_cycles[index - 1];
        if (gap > longest) longest = gap;
      end
      $display("pan of %0d across: at most %0d cycles between blocks", pass ? 44 : -44, longest);
      if (longest > 106) fail($sformatf("pan of %0d across: %0d cycles between blocks, more than 106", pass ? 44 : -44, longest));
    end
    drain();
    if (min_latency != 109 || max_latency != 109)
      fail($sformatf("latency from %0d to %0d cycles, expected 109", min_latency, max_latency));

    // Columns sent ahead, for the record
    source = new(TEXTURE, 32'hc00e, -44, 6, 2);
    vectors.delete();
    for (int index = 0; index < 8; index++) vectors.push_back(make_vector(-88, 12, 320 + index, 52));
    first = accept_cycles.size();
    run_row(source, vectors, AHEAD, 1'b0);
    drain();
    longest = 0;
    for (int index = first + 2; index < accept_cycles.size(); index++) begin
      gap = accept_cycles[index] - accept_cycles[index - 1];
      if (gap > longest) longest = gap;
    end
    $display("pan of -44 across with columns sent ahead: at most %0d cycles between blocks", longest);
  endtask

  // Output room. refined_ready is low from before the first result until long after the
  // second has arrived, so both wait at the output. The second vector must still be taken
  // 96 cycles after the first, the third only after the first result has left, and both
  // results must come out in order. The monitor fails initial_ready whenever two results
  // are outstanding.
  task automatic test_result_room();
    scene source;
    logic [39:0] vectors[$];
    longint first_out;
    int first;
    int vectors_before;
    int results_before;

    source = new(TEXTURE, 32'hd00d, 5, 3, 2);
    for (int index = 0; index < 6; index++) vectors.push_back(near_vector(source, 4, 140 + index, 7));
    first = accept_cycles.size();
    vectors_before = vectors_accepted;
    results_before = results_transferred;
    ready_percent = 0;
    fork
      run_row(source, vectors, SEQUENTIAL, 1'b0);
      begin
        wait_accepted(vectors_before + 2);
        while (cycle < accept_cycles[first] + 320) @(negedge core_clk);
        if (results_transferred != results_before) fail("bench: a result left while refined_ready was low");
        if (vectors_accepted != vectors_before + 2)
          fail($sformatf("%0d vectors taken with two results waiting at the output", vectors_accepted - vectors_before));
        if (refined_valid !== 1'b1) fail("refined_valid low with two results waiting");
        ready_percent = 100;
        while (results_transferred == results_before) @(negedge core_clk);
        first_out = cycle;
      end
    join
    drain();
    if (accept_cycles[first + 1] - accept_cycles[first] != FRONT_CYCLES)
      fail($sformatf("second vector taken %0d cycles after the first, expected %0d", accept_cycles[first + 1] - accept_cycles[first],
                     FRONT_CYCLES));
    if (accept_cycles[first + 2] <= first_out)
      fail($sformatf("third vector taken in cycle %0d, before the first result left in cycle %0d", accept_cycles[first + 2],
                     first_out));
    for (int index = first + 3; index < accept_cycles.size(); index++)
      if (accept_cycles[index] - accept_cycles[index - 1] > 106)
        fail($sformatf("block %0d taken %0d cycles after the one before, with refined_ready high", index,
                       accept_cycles[index] - accept_cycles[index - 1]));
    $display("result room: vectors in cycles %0d and %0d, first result out in cycle %0d, third vector in cycle %0d",
             accept_cycles[first], accept_cycles[first + 1], first_out, accept_cycles[first + 2]);
  endtask

  task automatic test_random();
    scene source;
    logic [39:0] vectors[$];
    int writes;
    bit done;
    done = 1'b0;
    writes = 0;
    fork
      begin
        for (int row = 0; row < 3; row++) begin
          int order;
          int bx;
          int by;
          bit frame_by_frame;
          source = new(texture_t'($urandom_range(0, 4)), $urandom(), $urandom_range(0, 80) - 40,
                       $urandom_range(0, 50) - 25, $urandom_range(0, 6));
          order = $urandom_range(0, 1);
          frame_by_frame = $urandom_range(0, 3) == 0;
          bx = $urandom_range(0, 470);
          by = $urandom_range(0, 269);
          vectors.delete();
          for (int index = 0; index < 8; index++) begin
            if ($urandom_range(0, 2) == 0) bx = bx + 1;
            case ($urandom_range(0, 3))
              0: vectors.push_back(random_vector(120, 80, bx, by));
              1: vectors.push_back(random_vector(8, 8, bx, by));
              default: vectors.push_back(near_vector(source, 9, bx, by));
            endcase
          end
          ready_percent = $urandom_range(20, 100);
          run_row(source, vectors, order, frame_by_frame);
        end
        done = 1'b1;
      end
      begin
        // A register reset at a random point of the traffic
        wait_cycles($urandom_range(800, 2400));
        @(negedge reg_clk);
        #(0.37 * reg_period);
        reg_rst_n = 1'b0;
        $display("register reset in cycle %0d", cycle);
        #(2.73 * reg_period);
        reg_rst_n = 1'b1;
      end
      begin
        while (!done) begin
          repeat ($urandom_range(0, 30)) @(negedge reg_clk);
          if ($urandom_range(0, 3) == 0)
            write_register(ADDRESS_THRESHOLD, {4'h0, 12'($urandom_range(0, 100)), 4'h0, 12'($urandom_range(0, 40))});
          else
            write_register(weight_address($urandom_range(0, 2), $urandom_range(0, 4)), $urandom());
          writes++;
        end
      end
    join
    ready_percent = 100;
    drain();
    $display("%0d configuration writes", writes);
    report_sets();
  endtask

  // Outputs are judged from the second edge of each clock, once the resets have acted.
  initial begin
    repeat (2) @(negedge core_clk);
    core_checks = 1'b1;
  end

  initial begin
    repeat (2) @(negedge reg_clk);
    reg_checks = 1'b1;
  end

  // Run control
  initial begin
    int seed;
    real start_time;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    $display("test %s, core_clk period %0.3f ns, reg_clk period %0.3f ns", test_name, core_period, reg_period);

    // Both resets from time zero
    #20.3;
    core_rst_n = 1'b1;
    #11.4;
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    last_progress_cycle = cycle;

    case (test_name)
      "workload": test_workload();
      "backpressure": begin
        test_backpressure();
        test_result_room();
      end
      "frame_order": test_frame_order();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "weights": test_weights();
      "fill_ahead": test_fill_ahead();
      "alignments": begin
        test_alignments();
        test_tile_tags();
      end
      "registers": test_registers();
      "fill_hold": begin
        test_fill_hold();
        test_pan();
      end
      "tile_tags": test_tile_tags();
      "pan": test_pan();
      "result_room": test_result_room();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d fills, %0d vectors, %0d results in %0d core cycles", fills_accepted, vectors_accepted,
             results_transferred, cycle);
    $display("%0d cycles with a vector waiting behind a fill, %0d cycles with a fill held for a search", waits_after_fill,
             held_cycles);
    finish_run();
  end

  // Time limit
  initial begin
    #400000.0;
    fail("watchdog: run exceeded 400 us");
    finish_run();
  end

endmodule

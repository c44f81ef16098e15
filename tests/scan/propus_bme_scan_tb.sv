`timescale 1ns/1ps
// Scan shift testbench of a stitched propus_bme netlist.
module propus_bme_scan_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 64;

  // Both clocks shift at 100 MHz, in phase
  real period;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("shift_period_ns=%f", period)) period = 10.0;
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
      reg_clk = ~reg_clk;
    end
  end

  // Shift mode. The functional inputs stay unknown, since no chain may depend on them.
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  wire fill_ready;
  wire initial_ready;
  wire refined_valid;
  wire [63:0] refined_vector;
  wire config_ack;
  wire [31:0] config_rdata;

  propus_bme dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .fill_valid(1'bx),
    .fill_ready(fill_ready),
    .fill_frame(1'bx),
    .fill_column(4'bx),
    .fill_row(5'bx),
    .fill_data(256'bx),
    .initial_valid(1'bx),
    .initial_ready(initial_ready),
    .initial_vector(40'bx),
    .refined_valid(refined_valid),
    .refined_ready(1'bx),
    .refined_vector(refined_vector),
    .config_req(1'bx),
    .config_write(1'bx),
    .config_addr(12'bx),
    .config_wdata(32'bx),
    .config_ack(config_ack),
    .config_rdata(config_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Patterns: one 32-bit xorshift generator per chain and pattern
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $error("%s", message);
  endfunction

  // Shift history. Bit k of a chain is driven before rising edge k (from 1) and its output
  // is sampled after that edge, so a chain of n flops returns bit k at sample k + n - 1.
  logic sent[CHAINS][$];
  logic seen[CHAINS][$];

  task automatic shift(input int count, input logic [31:0] seed);
    logic [31:0] state[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = seed ^ (32'h9E37_79B9 * (chain + 1));
    repeat (count) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
    end
  endtask

  // The length n at which the last WINDOW samples repeat the input, and the polarity
  function automatic int find_length(input int chain, input int limit, output logic polarity);
    int found;
    int last;
    bit match;
    found = 0;
    last = seen[chain].size() - 1;
    for (int length = 1; length <= limit; length++) begin
      logic invert;
      invert = seen[chain][last] ^ sent[chain][last - length + 1];
      match = 1'b1;
      for (int offset = 0; offset < WINDOW && match; offset++)
        if (seen[chain][last - offset] !== (sent[chain][last - offset - length + 1] ^ invert)) match = 1'b0;
      if (match) begin
        if (found != 0) return -1;
        found = length;
        polarity = invert;
      end
    end
    return found;
  endfunction

  int length[CHAINS];
  logic polarity[CHAINS];
  int limit;
  int scan_flops;
  int expected;

  initial begin
    int longest;
    int total;
    int first_known;
    int mismatches;

    if (!$value$plusargs("shift_limit=%d", limit)) limit = 4096;
    $display("scan shift test, %0d chains, %0.1f ns shift period, chains of up to %0d flops", CHAINS, period, limit);
    @(negedge core_clk);

    // First flush: learn each chain's length and polarity
    shift(limit + WINDOW, 32'h1234_5678);
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = find_length(chain, limit, polarity[chain]);
      if (length[chain] == 0) fail($sformatf("chain %0d: scan_out never repeats scan_in within %0d shifts", chain, limit));
      if (length[chain] < 0) fail($sformatf("chain %0d: more than one length fits the flush", chain));
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] > 0) total += length[chain];
    end

    // Second pattern, checked bit by bit with the learned lengths and polarities
    if (errors == 0) begin
      shift(longest + WINDOW, 32'hC0FF_EE11);
      for (int chain = 0; chain < CHAINS; chain++) begin
        first_known = 0;
        mismatches = 0;
        for (int sample = 0; sample < seen[chain].size(); sample++) begin
          if (first_known == 0 && !$isunknown(seen[chain][sample])) first_known = sample + 1;
          if (sample + 1 >= length[chain] &&
              seen[chain][sample] !== (sent[chain][sample - length[chain] + 1] ^ polarity[chain])) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("chain %0d: sample %0d is %b, expected %b", chain, sample + 1, seen[chain][sample],
                             sent[chain][sample - length[chain] + 1] ^ polarity[chain]));
          end
        end

        // Every flop starts unknown, so the first known bit is the first one shifted through
        if (first_known != length[chain])
          fail($sformatf("chain %0d: first known output at shift %0d, length %0d", chain, first_known, length[chain]));
        $display("chain %0d: %0d flops, %s, %0d shifts checked, %0d mismatches", chain, length[chain],
                 polarity[chain] ? "inverting" : "not inverting", seen[chain].size() - length[chain] + 1, mismatches);
      end
    end

    // Lengths against the netlist's scan flops and the stitching report
    if ($value$plusargs("scan_flops=%d", scan_flops)) begin
      if (total != scan_flops) fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops));
      else $display("all %0d scan flops of the netlist are on the chains", scan_flops);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("chain_%0d=%%d", chain), expected) && expected != length[chain])
        fail($sformatf("chain %0d: %0d flops, the stitching report gives %0d", chain, length[chain], expected));
    end

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule

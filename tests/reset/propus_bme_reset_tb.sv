`timescale 1ns/1ps
// Four-state reset testbench of propus_bme, for the RTL and for netlists.
module propus_bme_reset_tb;

  localparam logic [31:0] ID_VALUE = 32'h424D_4501;
  localparam int READY_LIMIT = 40;

  // Clocks
  real core_period;
  real reg_period;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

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

  // Every input starts unknown. Data inputs stay unknown whenever their valid or request is low.
  logic core_rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
  logic fill_valid = 1'bx;
  logic fill_frame = 1'bx;
  logic [3:0] fill_column = 'x;
  logic [4:0] fill_row = 'x;
  logic [255:0] fill_data = 'x;
  logic initial_valid = 1'bx;
  logic [39:0] initial_vector = 'x;
  logic refined_ready = 1'bx;
  logic config_req = 1'bx;
  logic config_write = 1'bx;
  logic [11:0] config_addr = 'x;
  logic [31:0] config_wdata = 'x;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [7:0] scan_in = 'x;

  wire fill_ready;
  wire initial_ready;
  wire refined_valid;
  wire [63:0] refined_vector;
  wire config_ack;
  wire [31:0] config_rdata;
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

  // Error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $error("%0.3f ns: %s", $realtime, message);
  endfunction

  // Port checks at both edges of both clocks. A domain is checked from the first rising
  // edge of its clock after its reset pin has first been asserted.
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;

  initial begin
    @(negedge core_rst_n);
    @(posedge core_clk);
    core_checks = 1'b1;
  end

  initial begin
    @(negedge reg_rst_n);
    @(posedge reg_clk);
    reg_checks = 1'b1;
  end

  always @(core_clk or reg_clk) begin
    if (core_checks) begin
      core_samples++;
      if ($isunknown({fill_ready, initial_ready, refined_valid}))
        fail($sformatf("core control output unknown: fill_ready %b initial_ready %b refined_valid %b", fill_ready,
                       initial_ready, refined_valid));
      if (core_rst_n === 1'b0 && {fill_ready, initial_ready, refined_valid} !== 3'b000)
        fail("core ready or valid high during core reset");
    end
    if (reg_checks) begin
      reg_samples++;
      if ($isunknown(config_ack)) fail($sformatf("config_ack unknown: %b", config_ack));
      if (config_ack !== 1'b1 && config_rdata !== 32'b0)
        fail($sformatf("config_rdata %h while config_ack is %b", config_rdata, config_ack));
      if (reg_rst_n === 1'b0 && config_ack !== 1'b0) fail("config_ack high during register reset");
    end
  end

  // Stimulus helpers
  task automatic wait_ready(input string phase);
    int count;
    count = 0;
    while (!(fill_ready === 1'b1 && initial_ready === 1'b1) && count < READY_LIMIT) begin
      @(negedge reg_clk);
      count++;
    end
    if (count == READY_LIMIT)
      fail($sformatf("%s: fill_ready %b and initial_ready %b after %0d register cycles", phase, fill_ready, initial_ready,
                     READY_LIMIT));
    else $display("%s: both core ports ready %0d register cycles after the release", phase, count);
  endtask

  task automatic read_id(input string phase);
    int count;
    @(negedge reg_clk);
    config_write = 1'b0;
    config_addr = 12'h000;
    config_req = 1'b1;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (config_ack !== 1'b1 && count < READY_LIMIT);
    if (config_ack !== 1'b1) fail($sformatf("%s: ID read not acknowledged", phase));
    else if (config_rdata !== ID_VALUE) fail($sformatf("%s: ID reads %h", phase, config_rdata));
    @(negedge reg_clk);
    config_req = 1'b0;
    config_write = 1'bx;
    config_addr = 'x;
  endtask

  // The core reset pin rises between edges. fill_ready is sampled after each of the next four
  // rising edges, which gives its value at edges 2 to 5. Through the synchronizer R is edge 2
  // and fill_ready rises at R + 2. With test_mode the pin acts at once, and fill_ready is
  // already high at edge 2.
  task automatic release_core(input string phase);
    logic [3:0] seen;
    logic [3:0] expected;
    core_rst_n = 1'b1;
    for (int count = 0; count < 4; count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      seen[count] = fill_ready;
    end
    expected = (test_mode === 1'b1) ? 4'b1111 : 4'b1100;
    if (seen !== expected)
      fail($sformatf("%s: fill_ready at edges 5 to 2 after the core reset pin rose was %b, expected %b", phase, seen,
                     expected));
  endtask

  task automatic assert_resets();
    core_rst_n = 1'b0;
    #1.3;
    reg_rst_n = 1'b0;
  endtask

  // Watchdog
  initial begin
    #5000.0;
    fail("watchdog: run exceeded 5 us");
    $finish;
  end

  initial begin
    $display("reset test, core_clk period %0.3f ns, reg_clk period %0.3f ns", core_period, reg_period);

    // Everything unknown for three register cycles. The design's own assertions take an
    // unknown reset as a failure, so they wait until both resets have acted.
    $assertoff(0, dut);
    #(3.0 * reg_period + 1.7);

    // Power-up reset, core released first
    fill_valid = 1'b0;
    initial_valid = 1'b0;
    refined_ready = 1'b1;
    config_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    assert_resets();
    #(2.0 * reg_period);
    $asserton(0, dut);
    #(2.0 * reg_period);
    release_core("power-up");
    #(2.5 * reg_period);
    reg_rst_n = 1'b1;
    wait_ready("power-up");
    read_id("power-up");

    // Both resets again while the ports are ready, register side released first
    #(1.9 * reg_period);
    assert_resets();
    #(3.0 * reg_period);
    reg_rst_n = 1'b1;
    #(1.5 * reg_period);
    release_core("second reset");
    wait_ready("second reset");
    read_id("second reset");

    // Both resets in test mode, where the pins bypass the synchronizers
    #(1.3 * reg_period);
    test_mode = 1'b1;
    assert_resets();
    #(3.0 * reg_period);
    reg_rst_n = 1'b1;
    #(1.1 * reg_period);
    release_core("test mode");
    wait_ready("test mode");
    read_id("test mode");
    test_mode = 1'b0;
    #(2.0 * reg_period);

    if (core_samples == 0 || reg_samples == 0) fail("the port checks never ran");
    $display("%0d core and %0d register samples checked", core_samples, reg_samples);
    if (errors == 0) $display("RESET PASS");
    else $display("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// Propus-BME bilateral motion-estimation refinement engine
module propus_bme
  import bme_pkg::*;
(
  input  logic core_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,

  // Tile fill
  input  logic fill_valid,
  output logic fill_ready,
  input  logic fill_frame,
  input  logic [3:0] fill_column,
  input  logic [4:0] fill_row,
  input  logic [WORD_BITS-1:0] fill_data,

  // Initial vectors
  input  logic initial_valid,
  output logic initial_ready,
  input  logic [39:0] initial_vector,

  // Refined vectors
  output logic refined_valid,
  input  logic refined_ready,
  output logic [63:0] refined_vector,

  // Register port
  input  logic config_req,
  input  logic config_write,
  input  logic [11:0] config_addr,
  input  logic [31:0] config_wdata,
  output logic config_ack,
  output logic [31:0] config_rdata,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_reset_n;
  logic core_reset;
  logic reg_reset_n;
  logic reg_reset;

  logic fill_ready_flop;
  logic initial_ready_flop;
  logic refined_valid_flop;
  logic config_ack_flop;
  logic [31:0] config_rdata_flop;

  logic [TILE_COLUMNS-1:0] column_hold;
  logic [TILE_COLUMNS-1:0] column_hold_next;
  logic fill_pending_next;
  logic [FRAMES-1:0] head_valid;
  logic [FRAMES-1:0][BANKS-1:0] head_bank;
  logic [FRAMES-1:0][ADDRESS_BITS-1:0] head_word;
  logic [FRAMES-1:0] write_grant;
  logic [FRAMES-1:0][WORD_BITS-1:0] write_data;

  logic [FRAMES-1:0][BANKS-1:0] read_request;
  logic [FRAMES-1:0][BANKS-1:0] write_request;
  logic [FRAMES-1:0][BANKS-1:0][ADDRESS_BITS-1:0] address_request;
  logic [FRAMES-1:0] edge_valid;
  logic [FRAMES-1:0] edge_row;
  logic [FRAMES-1:0][2:0] edge_x_low;
  logic [FRAMES-1:0][1:0] edge_y_low;
  logic [FRAMES-1:0][BANKS-1:0][BANKS-1:0] position_bank;
  logic [FRAMES-1:0][BANKS-1:0][TILE_WIDTH-1:0][PIXEL_BITS-1:0] bank_selected;
  logic [FRAMES-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] edge_pixels;

  logic shift_valid_early;
  logic [1:0] shift_direction_early;
  logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] absolute_difference;
  logic location_valid;
  logic [6:0] location_index;
  logic sad_valid;
  logic [6:0] sad_index;
  logic [SAD_BITS-1:0] sad;
  logic block_accept;
  logic [39:0] block_vector;
  logic result_valid;
  logic [63:0] result_vector;

  logic update_request;
  logic update_request_sync;
  logic update_acknowledge;
  logic update_acknowledge_sync;
  logic core_configured;
  logic core_configured_sync;
  logic copy_allowed;
  logic copy_wanted;
  logic [NORM_BITS-1:0] held_threshold_low;
  logic [NORM_BITS-1:0] held_threshold_high;
  logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] held_weight;
  logic [NORM_BITS-1:0] threshold_low;
  logic [NORM_BITS-1:0] threshold_high;
  logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] weight;

  // Resets
  bme_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  bme_reset_sync u_reg_reset_sync (
    .clock(reg_clk),
    .reset_in_n(reg_rst_n),
    .test_mode(test_mode),
    .reset_out_n(reg_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign reg_reset = ~reg_reset_n;

  // Handshake ports, closed while their domain is in reset
  assign fill_ready = fill_ready_flop & core_reset_n;
  assign initial_ready = initial_ready_flop & core_reset_n;
  assign refined_valid = refined_valid_flop & core_reset_n;
  assign config_ack = config_ack_flop & reg_reset_n;

  // Read data is zero whenever config_ack is low, also in the cycle a register reset arrives
  assign config_rdata = config_rdata_flop & {32{reg_reset_n}};

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  // Fill port and write queues
  bme_fill u_fill (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready_flop),
    .fill_frame(fill_frame),
    .fill_column(fill_column),
    .fill_row(fill_row),
    .fill_data(fill_data),
    .column_hold(column_hold),
    .column_hold_next(column_hold_next),
    .fill_pending_next(fill_pending_next),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_word(head_word),
    .write_grant(write_grant),
    .write_data(write_data)
  );

  // Sequencer
  bme_sequencer u_sequencer (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .initial_valid(initial_valid),
    .initial_ready(initial_ready_flop),
    .initial_vector(initial_vector),
    .refined_valid(refined_valid_flop),
    .refined_ready(refined_ready),
    .refined_vector(refined_vector),
    .column_hold(column_hold),
    .column_hold_next(column_hold_next),
    .fill_pending_next(fill_pending_next),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_word(head_word),
    .write_grant(write_grant),
    .read_request(read_request),
    .write_request(write_request),
    .address_request(address_request),
    .edge_valid(edge_valid),
    .edge_row(edge_row),
    .edge_x_low(edge_x_low),
    .edge_y_low(edge_y_low),
    .position_bank(position_bank),
    .shift_valid_early(shift_valid_early),
    .shift_direction_early(shift_direction_early),
    .location_valid(location_valid),
    .location_index(location_index),
    .block_accept(block_accept),
    .block_vector(block_vector),
    .result_valid(result_valid),
    .result_vector(result_vector),
    .copy_wanted(copy_wanted),
    .core_configured(core_configured),
    .copy_allowed(copy_allowed)
  );

  // Banks and aligners, previous frame in group 0 and next frame in group 1
  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_group
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      bme_bank u_bank (
        .clock(core_clk),
        .reset(core_reset),
        .scan_enable(scan_en),
        .read_request(read_request[frame][bank]),
        .write_request(write_request[frame][bank]),
        .address_request(address_request[frame][bank]),
        .write_data(write_data[frame]),
        .edge_row(edge_row[frame]),
        .edge_x_low(edge_x_low[frame]),
        .edge_y_low(edge_y_low[frame]),
        .selected(bank_selected[frame][bank])
      );
    end

    bme_aligner u_aligner (
      .clock(core_clk),
      .reset(core_reset),
      .scan_enable(scan_en),
      .bank_selected(bank_selected[frame]),
      .edge_valid(edge_valid[frame]),
      .edge_row(edge_row[frame]),
      .edge_x_low(edge_x_low[frame]),
      .edge_y_low(edge_y_low[frame]),
      .position_bank(position_bank[frame]),
      .edge_pixels(edge_pixels[frame])
    );
  end

  // Processing elements, adder tree and compare
  bme_pe_array u_pe_array (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .shift_valid_early(shift_valid_early),
    .shift_direction_early(shift_direction_early),
    .edge_previous(edge_pixels[0]),
    .edge_next(edge_pixels[1]),
    .absolute_difference(absolute_difference)
  );

  bme_adder_tree u_adder_tree (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .absolute_difference(absolute_difference),
    .location_valid(location_valid),
    .location_index(location_index),
    .sad_valid(sad_valid),
    .sad_index(sad_index),
    .sad(sad)
  );

  bme_compare u_compare (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .block_accept(block_accept),
    .block_vector(block_vector),
    .threshold_low(threshold_low),
    .threshold_high(threshold_high),
    .weight(weight),
    .sad_valid(sad_valid),
    .sad_index(sad_index),
    .sad(sad),
    .result_valid(result_valid),
    .result_vector(result_vector)
  );

  // Configuration, register side
  bme_config u_config (
    .clock(reg_clk),
    .reset(reg_reset),
    .config_req(config_req),
    .config_write(config_write),
    .config_addr(config_addr),
    .config_wdata(config_wdata),
    .config_ack(config_ack_flop),
    .config_rdata(config_rdata_flop),
    .update_request(update_request),
    .update_acknowledge_sync(update_acknowledge_sync),
    .core_configured_sync(core_configured_sync),
    .held_threshold_low(held_threshold_low),
    .held_threshold_high(held_threshold_high),
    .held_weight(held_weight)
  );

  // Handshake crossings
  bme_sync u_request_sync (
    .clock(core_clk),
    .reset(core_reset),
    .data_in(update_request),
    .data_out(update_request_sync)
  );

  bme_sync u_acknowledge_sync (
    .clock(reg_clk),
    .reset(reg_reset),
    .data_in(update_acknowledge),
    .data_out(update_acknowledge_sync)
  );

  bme_sync u_configured_sync (
    .clock(reg_clk),
    .reset(reg_reset),
    .data_in(core_configured),
    .data_out(core_configured_sync)
  );

  // Configuration, core side
  bme_config_core u_config_core (
    .clock(core_clk),
    .reset(core_reset),
    .update_request_sync(update_request_sync),
    .copy_allowed(copy_allowed),
    .held_threshold_low(held_threshold_low),
    .held_threshold_high(held_threshold_high),
    .held_weight(held_weight),
    .copy_wanted(copy_wanted),
    .update_acknowledge(update_acknowledge),
    .core_configured(core_configured),
    .threshold_low(threshold_low),
    .threshold_high(threshold_high),
    .weight(weight)
  );

endmodule

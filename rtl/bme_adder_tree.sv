// The tree sums the 256 absolute differences of one location in four register stages. Stage
// one adds the differences in pairs down each column, stage two completes the 16 column sums
// beside the array, stage three adds groups of four columns and stage four gives the sum.
// Each stage is clock-gated by the valid bit of the stage before it, and the location index
// travels alongside on the free clock.
module bme_adder_tree
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] absolute_difference,
  input  logic location_valid,
  input  logic [6:0] location_index,
  output logic sad_valid,
  output logic [6:0] sad_index,
  output logic [SAD_BITS-1:0] sad
);

  localparam int PAIRS = ROWS / 2;
  localparam int PAIR_BITS = PIXEL_BITS + 1;
  localparam int COLUMN_BITS = PIXEL_BITS + $clog2(ROWS);
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = COLUMNS / GROUP_SIZE;
  localparam int GROUP_BITS = COLUMN_BITS + $clog2(GROUP_SIZE);

  logic pair_valid;
  logic column_valid;
  logic group_valid;
  logic [6:0] pair_index;
  logic [6:0] column_index;
  logic [6:0] group_index;

  logic [COLUMNS-1:0][PAIRS-1:0][PAIR_BITS-1:0] pair_sum;
  logic [COLUMNS-1:0][COLUMN_BITS-1:0] column_sum;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_sum;

  // Valid and index pipeline
  always_ff @(posedge clock) begin
    if (reset) begin
      pair_valid <= 1'b0;
      column_valid <= 1'b0;
      group_valid <= 1'b0;
      sad_valid <= 1'b0;
    end else begin
      pair_valid <= location_valid;
      column_valid <= pair_valid;
      group_valid <= column_valid;
      sad_valid <= group_valid;
    end
  end

  always_ff @(posedge clock) begin
    pair_index <= location_index;
    column_index <= pair_index;
    group_index <= column_index;
    sad_index <= group_index;
  end

  // Stage one, gated per column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic pair_clock;
    logic [PAIRS-1:0][PAIR_BITS-1:0] pair_next;
    logic [PAIRS-1:0][PAIR_BITS-1:0] pair_register;

    bme_clock_gate u_pair_gate (
      .clock(clock),
      .enable(location_valid),
      .scan_enable(scan_enable),
      .gated_clock(pair_clock)
    );

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign pair_next[pair] = PAIR_BITS'(absolute_difference[2*pair][column]) + PAIR_BITS'(absolute_difference[2*pair+1][column]);
    end

    always_ff @(posedge pair_clock) begin
      pair_register <= pair_next;
    end

    assign pair_sum[column] = pair_register;
  end

  // Stage two, column sums
  logic column_clock;
  logic [COLUMNS-1:0][COLUMN_BITS-1:0] column_next;

  bme_clock_gate u_column_gate (
    .clock(clock),
    .enable(pair_valid),
    .scan_enable(scan_enable),
    .gated_clock(column_clock)
  );

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_next[column] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        column_next[column] = column_next[column] + COLUMN_BITS'(pair_sum[column][pair]);
      end
    end
  end

  always_ff @(posedge column_clock) begin
    column_sum <= column_next;
  end

  // Stage three, groups of four columns
  logic group_clock;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_next;

  bme_clock_gate u_group_gate (
    .clock(clock),
    .enable(column_valid),
    .scan_enable(scan_enable),
    .gated_clock(group_clock)
  );

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        group_next[group] = group_next[group] + GROUP_BITS'(column_sum[GROUP_SIZE*group + member]);
      end
    end
  end

  always_ff @(posedge group_clock) begin
    group_sum <= group_next;
  end

  // Stage four, the sum
  logic sad_clock;
  logic [SAD_BITS-1:0] sad_next;

  bme_clock_gate u_sad_gate (
    .clock(clock),
    .enable(group_valid),
    .scan_enable(scan_enable),
    .gated_clock(sad_clock)
  );

  always_comb begin
    sad_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      sad_next = sad_next + SAD_BITS'(group_sum[group]);
    end
  end

  always_ff @(posedge sad_clock) begin
    sad <= sad_next;
  end

endmodule

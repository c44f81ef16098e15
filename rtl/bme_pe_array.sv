// The array holds a 16x16 window of each frame and forms the absolute difference of every
// element pair. On each valid step both planes shift one place the same way in stored
// orientation and take the new edge row or column from their aligners. The next plane is
// stored point-mirrored, so element (r, c) pairs previous (r, c) with next (15 - r, 15 - c).
// Each row of each plane registers its own copy of the step, which drives that row's selects
// and clock gate and keeps every select net within one row.
module bme_pe_array
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic shift_valid_early,
  input  logic [1:0] shift_direction_early,
  input  logic [COLUMNS-1:0][PIXEL_BITS-1:0] edge_previous,
  input  logic [COLUMNS-1:0][PIXEL_BITS-1:0] edge_next,
  output logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] absolute_difference
);

  logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] previous_pixel;
  logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] next_pixel;

  // Vertical neighbours
  logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] previous_from_below;
  logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] previous_from_above;
  logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] next_from_below;
  logic [ROWS-1:0][COLUMNS-1:0][PIXEL_BITS-1:0] next_from_above;

  assign previous_from_below = {edge_previous, previous_pixel[ROWS-1:1]};
  assign previous_from_above = {previous_pixel[ROWS-2:0], edge_previous};
  assign next_from_below = {edge_next, next_pixel[ROWS-1:1]};
  assign next_from_above = {next_pixel[ROWS-2:0], edge_next};

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    (* keep *) logic previous_valid;
    (* keep *) logic next_valid;
    (* keep *) shift_direction_t previous_direction;
    (* keep *) shift_direction_t next_direction;
    logic previous_clock;
    logic next_clock;
    logic [COLUMNS-1:0][PIXEL_BITS-1:0] previous_load;
    logic [COLUMNS-1:0][PIXEL_BITS-1:0] next_load;
    logic [COLUMNS-1:0][PIXEL_BITS-1:0] previous_row;
    logic [COLUMNS-1:0][PIXEL_BITS-1:0] next_row;

    // Step copies
    always_ff @(posedge clock) begin
      if (reset) begin
        previous_valid <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        previous_valid <= shift_valid_early;
        next_valid <= shift_valid_early;
      end
    end

    always_ff @(posedge clock) begin
      previous_direction <= shift_direction_t'(shift_direction_early);
      next_direction <= shift_direction_t'(shift_direction_early);
    end

    // Row clock gates. The enables leave out the reset because the pixel registers have none.
    bme_clock_gate u_previous_gate (
      .clock(clock),
      .enable(previous_valid),
      .scan_enable(scan_enable),
      .gated_clock(previous_clock)
    );

    bme_clock_gate u_next_gate (
      .clock(clock),
      .enable(next_valid),
      .scan_enable(scan_enable),
      .gated_clock(next_clock)
    );

    // Neighbour select
    always_comb begin
      case (previous_direction)
        SHIFT_UP: previous_load = previous_from_below[row];
        SHIFT_DOWN: previous_load = previous_from_above[row];
        SHIFT_LEFT: previous_load = {edge_previous[row], previous_pixel[row][COLUMNS-1:1]};
        SHIFT_RIGHT: previous_load = {previous_pixel[row][COLUMNS-2:0], edge_previous[row]};
      endcase
    end

    always_comb begin
      case (next_direction)
        SHIFT_UP: next_load = next_from_below[row];
        SHIFT_DOWN: next_load = next_from_above[row];
        SHIFT_LEFT: next_load = {edge_next[row], next_pixel[row][COLUMNS-1:1]};
        SHIFT_RIGHT: next_load = {next_pixel[row][COLUMNS-2:0], edge_next[row]};
      endcase
    end

    // Pixel registers
    always_ff @(posedge previous_clock) begin
      previous_row <= previous_load;
    end

    always_ff @(posedge next_clock) begin
      next_row <= next_load;
    end

    assign previous_pixel[row] = previous_row;
    assign next_pixel[row] = next_row;

    // Absolute differences
    for (genvar column = 0; column < COLUMNS; column++) begin : g_element
      logic [PIXEL_BITS-1:0] previous_value;
      logic [PIXEL_BITS-1:0] next_value;

      assign previous_value = previous_pixel[row][column];
      assign next_value = next_pixel[ROWS-1-row][COLUMNS-1-column];
      assign absolute_difference[row][column] = (previous_value > next_value) ? previous_value - next_value : next_value - previous_value;
    end
  end

endmodule

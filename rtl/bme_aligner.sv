// Aligner of one frame group.
// Each tile position of the edge takes the line or column of the bank that holds it (the
// vertical rotate), and the 24 line pixels or 20 column pixels are then shifted by the edge's
// offset inside its first tile, so that 16 pixels leave in stored order, element 0 first.
module bme_aligner
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic [BANKS-1:0][TILE_WIDTH-1:0][PIXEL_BITS-1:0] bank_selected,

  // Edge shape, one cycle before the stacks hold the step
  input  logic edge_valid,
  input  logic edge_row,
  input  logic [2:0] edge_x_low,
  input  logic [1:0] edge_y_low,
  input  logic [BANKS-1:0][BANKS-1:0] position_bank,

  output logic [COLUMNS-1:0][PIXEL_BITS-1:0] edge_pixels
);

  localparam int LINE_PIXELS = 3 * TILE_WIDTH;
  localparam int COLUMN_PIXELS = BANKS * TILE_HEIGHT;
  localparam int HALF = TILE_WIDTH / 2;
  localparam int SHIFT_COPIES = 4;
  localparam int COPY_PIXELS = COLUMNS / SHIFT_COPIES;

  logic shape_valid;
  logic [BANKS-1:0][TILE_WIDTH-1:0][PIXEL_BITS-1:0] position_data;
  logic [LINE_PIXELS-1:0][PIXEL_BITS-1:0] line_pixels;
  logic [COLUMN_PIXELS-1:0][PIXEL_BITS-1:0] column_pixels;
  logic [COLUMNS-1:0][PIXEL_BITS-1:0] aligned;
  logic output_clock;

  // One-hot selects in several copies to keep their fan-out low
  (* keep *) logic [1:0][BANKS-1:0][BANKS-1:0] rotate_select;
  (* keep *) logic [SHIFT_COPIES-1:0][TILE_WIDTH-1:0] line_shift;
  (* keep *) logic [SHIFT_COPIES-1:0][TILE_HEIGHT-1:0] column_shift;

  always_ff @(posedge clock) begin
    if (reset) begin
      shape_valid <= 1'b0;
    end else begin
      shape_valid <= edge_valid;
    end
  end

  always_ff @(posedge clock) begin
    rotate_select <= {2{position_bank}};
    for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
      for (int offset = 0; offset < TILE_WIDTH; offset++) begin
        line_shift[copy][offset] <= edge_row && edge_x_low == 3'(offset);
      end
      for (int offset = 0; offset < TILE_HEIGHT; offset++) begin
        column_shift[copy][offset] <= !edge_row && edge_y_low == 2'(offset);
      end
    end
  end

  // Vertical rotate
  always_comb begin
    for (int position = 0; position < BANKS; position++) begin
      for (int pixel = 0; pixel < TILE_WIDTH; pixel++) begin
        position_data[position][pixel] = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (rotate_select[pixel / HALF][position][bank]) begin
            position_data[position][pixel] = position_data[position][pixel] | bank_selected[bank][pixel];
          end
        end
      end
    end
  end

  // Horizontal shift
  always_comb begin
    for (int position = 0; position < 3; position++) begin
      for (int pixel = 0; pixel < TILE_WIDTH; pixel++) begin
        line_pixels[TILE_WIDTH*position + pixel] = position_data[position][pixel];
      end
    end
    for (int position = 0; position < BANKS; position++) begin
      for (int pixel = 0; pixel < TILE_HEIGHT; pixel++) begin
        column_pixels[TILE_HEIGHT*position + pixel] = position_data[position][pixel];
      end
    end
    for (int element = 0; element < COLUMNS; element++) begin
      aligned[element] = '0;
      for (int offset = 0; offset < TILE_WIDTH; offset++) begin
        if (line_shift[element / COPY_PIXELS][offset]) begin
          aligned[element] = aligned[element] | line_pixels[element + offset];
        end
      end
      for (int offset = 0; offset < TILE_HEIGHT; offset++) begin
        if (column_shift[element / COPY_PIXELS][offset]) begin
          aligned[element] = aligned[element] | column_pixels[element + offset];
        end
      end
    end
  end

  // Output register
  bme_clock_gate u_output_gate (
    .clock(clock),
    .enable(shape_valid | reset),
    .scan_enable(scan_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    edge_pixels <= aligned;
  end

endmodule

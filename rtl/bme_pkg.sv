// Shared sizes, codes and the spiral table of Propus-BME.
package bme_pkg;

  // Array and band geometry
  localparam int COLUMNS = 16;
  localparam int ROWS = 16;
  localparam int PIXEL_BITS = 8;
  localparam int TILE_COLUMNS = 16;
  localparam int TILE_ROWS = 20;
  localparam int BANKS = 5;
  localparam int WORD_BITS = 256;
  localparam int ADDRESS_BITS = 6;

  // Search
  localparam int LOCATIONS = 81;
  localparam int MOVES = 80;
  localparam int LOAD_STEPS = ROWS;
  localparam int STEPS = LOAD_STEPS + MOVES;
  localparam int RINGS = 5;
  localparam int CLASSES = 3;
  localparam int HALF_LIMIT_X = 44;
  localparam int HALF_LIMIT_Y = 28;

  // Port fields
  localparam int VECTOR_BITS = 11;
  localparam int BLOCK_BITS = 9;
  localparam int NORM_BITS = 12;
  localparam int WEIGHT_BITS = 16;
  localparam int SAD_BITS = 16;
  localparam int COST_BITS = 17;
  localparam int SCAN_CHAINS = 8;

  // Array shift directions
  typedef enum logic [1:0] {
    SHIFT_UP = 2'd0,
    SHIFT_DOWN = 2'd1,
    SHIFT_LEFT = 2'd2,
    SHIFT_RIGHT = 2'd3
  } shift_direction_t;

  // Move of spiral step m (1..80): legs R1 D1 L2 U2 R3 D3 ... L8 U8 R8.
  // R raises the x offset, D the y offset.
  function automatic shift_direction_t spiral_move(input int unsigned move);
    int unsigned leg_start;
    int unsigned length;
    leg_start = 1;
    length = 1;
    for (int unsigned pair = 0; pair < 8; pair++) begin
      length = pair + 1;
      if (move < leg_start + length) begin
        return (pair % 2 == 0) ? SHIFT_RIGHT : SHIFT_LEFT;
      end
      leg_start = leg_start + length;
      if (move < leg_start + length) begin
        return (pair % 2 == 0) ? SHIFT_DOWN : SHIFT_UP;
      end
      leg_start = leg_start + length;
    end
    return SHIFT_RIGHT;
  endfunction

  // Ring of spiral location k (0..80)
  function automatic logic [2:0] spiral_ring(input int unsigned location);
    if (location == 0) return 3'd0;
    if (location <= 8) return 3'd1;
    if (location <= 24) return 3'd2;
    if (location <= 48) return 3'd3;
    return 3'd4;
  endfunction

  // Configuration defaults
  localparam logic [NORM_BITS-1:0] DEFAULT_THRESHOLD_LOW = 12'd3;
  localparam logic [NORM_BITS-1:0] DEFAULT_THRESHOLD_HIGH = 12'd19;

  function automatic logic [WEIGHT_BITS-1:0] default_weight(input int unsigned motion_class, input int unsigned ring);
    logic [RINGS-1:0][WEIGHT_BITS-1:0] row;
    case (motion_class)
      0: row = {16'd5500, 16'd4000, 16'd2500, 16'd1000, 16'd0};
      1: row = {16'd4000, 16'd3000, 16'd2000, 16'd1000, 16'd0};
      default: row = {16'd1500, 16'd1000, 16'd500, 16'd0, 16'd0};
    endcase
    return row[ring];
  endfunction

  // Tile shape and frame groups
  localparam int TILE_WIDTH = 8;
  localparam int TILE_HEIGHT = 4;
  localparam int FRAMES = 2;

  // Bank of a stored tile, (tx mod 4 + ty) mod 5
  function automatic logic [2:0] tile_bank(input logic [1:0] column_low, input logic [4:0] row);
    logic [5:0] sum;
    sum = {4'd0, column_low} + {1'b0, row};
    return 3'(sum % 6'd5);
  endfunction

  // Word of a stored tile, 4 tx + ty div 5
  function automatic logic [ADDRESS_BITS-1:0] tile_word(input logic [3:0] column, input logic [4:0] row);
    return {column, 2'(row / 5'd5)};
  endfunction

endpackage

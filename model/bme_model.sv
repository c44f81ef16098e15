// Reference model of the block refinement, in natural band coordinates.
package bme_model;

  // Band and search geometry
  localparam int BAND_WIDTH = 128;
  localparam int BAND_HEIGHT = 80;
  localparam int TILE_WIDTH = 8;
  localparam int TILE_HEIGHT = 4;
  localparam int TILE_COLUMNS = BAND_WIDTH / TILE_WIDTH;
  localparam int TILE_ROWS = BAND_HEIGHT / TILE_HEIGHT;
  localparam int BLOCK_SIZE = 16;
  localparam int BLOCK_TOP = 32;
  localparam int LOCATIONS = 81;
  localparam int RINGS = 5;
  localparam int CLASSES = 3;
  localparam int HALF_LIMIT_X = 44;
  localparam int HALF_LIMIT_Y = 28;

  typedef struct packed {
    logic [11:0] threshold_low;
    logic [11:0] threshold_high;
    logic [CLASSES-1:0][RINGS-1:0][15:0] weight;
  } configuration_t;

  // Register reset values
  function automatic configuration_t default_configuration();
    configuration_t configuration;
    configuration.threshold_low = 12'd3;
    configuration.threshold_high = 12'd19;
    configuration.weight[0] = {16'd5500, 16'd4000, 16'd2500, 16'd1000, 16'd0};
    configuration.weight[1] = {16'd4000, 16'd3000, 16'd2000, 16'd1000, 16'd0};
    configuration.weight[2] = {16'd1500, 16'd1000, 16'd500, 16'd0, 16'd0};
    return configuration;
  endfunction

  // Spiral legs R1 D1 L2 U2 ... L8 U8 R8, walked from the centre
  function automatic void spiral_offset(input int location, output int ox, output int oy);
    int remaining;
    int leg;
    int length;
    ox = 0;
    oy = 0;
    remaining = location;
    leg = 0;
    while (remaining > 0) begin
      length = leg / 2 + 1;
      if (length > 8) length = 8;
      for (int step = 0; step < length && remaining > 0; step++) begin
        case (leg % 4)
          0: ox++;
          1: oy++;
          2: ox--;
          default: oy--;
        endcase
        remaining--;
      end
      leg++;
    end
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int wrap(input int value, input int modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  // Pixel store of both frames
  class band_image;
    byte unsigned pixel[2][BAND_HEIGHT][BAND_WIDTH];
    bit loaded[2][TILE_ROWS][TILE_COLUMNS];

    function new();
      forget();
    endfunction

    // A core reset leaves the band undefined until it is reloaded.
    function void forget();
      for (int frame = 0; frame < 2; frame++)
        for (int row = 0; row < TILE_ROWS; row++)
          for (int column = 0; column < TILE_COLUMNS; column++)
            loaded[frame][row][column] = 0;
    endfunction

    // Rows 20 to 31 are dropped by the engine.
    function void fill(input bit frame, input int column, input int row, input logic [255:0] data);
      if (row >= TILE_ROWS) return;
      for (int line = 0; line < TILE_HEIGHT; line++)
        for (int offset = 0; offset < TILE_WIDTH; offset++)
          pixel[frame][TILE_HEIGHT * row + line][TILE_WIDTH * column + offset] =
              data[8 * (TILE_WIDTH * line + offset) +: 8];
      loaded[frame][row][column] = 1;
    endfunction

    function bit known(input bit frame, input int line, input int column);
      return loaded[frame][line / TILE_HEIGHT][column / TILE_WIDTH];
    endfunction
  endclass

  // Search of one block: the 81 bilateral SADs and the decoded vector
  class block_search;
    int vx;
    int vy;
    int bx;
    int by;
    int hx;
    int hy;
    bit clamp_x;
    bit clamp_y;
    int norm;
    int origin;
    int sad[LOCATIONS];
    int offset_x[LOCATIONS];
    int offset_y[LOCATIONS];
    bit defined;

    function new(band_image band, logic [39:0] vector);
      int previous_line;
      int next_line;
      int previous_column;
      int next_column;
      int sum;

      vx = int'(signed'(vector[10:0]));
      vy = int'(signed'(vector[21:11]));
      bx = int'(vector[30:22]);
      by = int'(vector[39:31]);
      origin = BLOCK_SIZE * (bx % 8);
      norm = magnitude(vx) + magnitude(vy);

      // Halve toward zero, then clamp
      hx = vx / 2;
      hy = vy / 2;
      clamp_x = magnitude(hx) > HALF_LIMIT_X;
      clamp_y = magnitude(hy) > HALF_LIMIT_Y;
      if (hx > HALF_LIMIT_X) hx = HALF_LIMIT_X;
      if (hx < -HALF_LIMIT_X) hx = -HALF_LIMIT_X;
      if (hy > HALF_LIMIT_Y) hy = HALF_LIMIT_Y;
      if (hy < -HALF_LIMIT_Y) hy = -HALF_LIMIT_Y;

      defined = 1;
      for (int location = 0; location < LOCATIONS; location++) begin
        spiral_offset(location, offset_x[location], offset_y[location]);
        sum = 0;
        for (int r = 0; r < BLOCK_SIZE; r++) begin
          previous_line = BLOCK_TOP + r - hy - offset_y[location];
          next_line = BLOCK_TOP + r + hy + offset_y[location];
          for (int c = 0; c < BLOCK_SIZE; c++) begin
            previous_column = wrap(origin + c - hx - offset_x[location], BAND_WIDTH);
            next_column = wrap(origin + c + hx + offset_x[location], BAND_WIDTH);
            sum += magnitude(int'(band.pixel[0][previous_line][previous_column]) -
                             int'(band.pixel[1][next_line][next_column]));
            if (!band.known(0, previous_line, previous_column) || !band.known(1, next_line, next_column))
              defined = 0;
          end
        end
        sad[location] = sum;
      end
    endfunction

    function int motion_class(configuration_t configuration);
      if (norm < int'(configuration.threshold_low)) return 0;
      if (norm < int'(configuration.threshold_high)) return 1;
      return 2;
    endfunction

    function int ring(int location);
      return (magnitude(offset_x[location]) > magnitude(offset_y[location])) ?
             magnitude(offset_x[location]) : magnitude(offset_y[location]);
    endfunction

    // First lowest cost in spiral order wins
    function logic [63:0] result(configuration_t configuration);
      logic [63:0] vector;
      int group;
      int cost;
      int best_cost;
      int best;
      group = motion_class(configuration);
      best = 0;
      best_cost = 0;
      for (int location = 0; location < LOCATIONS; location++) begin
        cost = sad[location] + int'(configuration.weight[group][ring(location)]);
        if (location == 0 || cost < best_cost) begin
          best = location;
          best_cost = cost;
        end
      end
      vector[10:0] = 11'(2 * (hx + offset_x[best]));
      vector[21:11] = 11'(2 * (hy + offset_y[best]));
      vector[30:22] = 9'(bx);
      vector[39:31] = 9'(by);
      vector[56:40] = 17'(best_cost);
      vector[58:57] = 2'(group);
      vector[61:59] = 3'(ring(best));
      vector[62] = clamp_x;
      vector[63] = clamp_y;
      return vector;
    endfunction
  endclass

  // Field view of a refined vector for messages
  function automatic string describe(input logic [63:0] vector);
    return $sformatf("x %0d y %0d bx %0d by %0d cost %0d class %0d ring %0d clamp %b%b",
                     signed'(vector[10:0]), signed'(vector[21:11]), vector[30:22], vector[39:31],
                     vector[56:40], vector[58:57], vector[61:59], vector[63], vector[62]);
  endfunction

endpackage

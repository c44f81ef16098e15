`timescale 1ns/1ps
// Picture sources, fetch order, register bookkeeping and error reporting of the testbench.
package bme_bench;
  import bme_model::*;

  // Error reporting
  int errors = 0;
  int error_limit = 20;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Pixel hash
  function automatic int unsigned mix(input int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash(input int unsigned seed, input int a, input int b, input int c);
    return mix(seed ^ mix(a ^ mix(b ^ mix(c + 32'h9e3779b9))));
  endfunction

  // Picture content of a block row. The next frame shows the texture moved by twice the
  // motion, so the search finds a refined vector of (2 motion_x, 2 motion_y).
  typedef enum int {TEXTURE, LOW_CONTRAST, PERIODIC, FLAT, NOISE} texture_t;

  class scene;
    texture_t texture;
    int unsigned seed;
    int motion_x;
    int motion_y;
    int noise;
    int period_x;
    int period_y;

    function new(texture_t texture, int unsigned seed, int motion_x = 0, int motion_y = 0, int noise = 0);
      this.texture = texture;
      this.seed = seed;
      this.motion_x = motion_x;
      this.motion_y = motion_y;
      this.noise = noise;
      period_x = 4;
      period_y = 4;
    endfunction

    function int base(int x, int y);
      case (texture)
        TEXTURE: return int'(hash(seed, x, y, 0) & 255);
        LOW_CONTRAST: return 120 + int'(hash(seed, x, y, 0) & 3);
        PERIODIC: return int'(hash(seed, wrap(x, period_x), wrap(y, period_y), 0) & 255);
        FLAT: return 77;
        default: return 0;
      endcase
    endfunction

    function byte unsigned pixel(bit frame, int x, int y);
      int value;
      if (texture == NOISE) value = int'(hash(seed, x, y, frame + 1) & 255);
      else if (frame) value = base(x - motion_x, y - motion_y);
      else value = base(x + motion_x, y + motion_y);
      if (noise > 0) value += int'(hash(seed ^ 32'h5bd1e995, x, y, frame) % (2 * noise + 1)) - noise;
      if (value < 0) value = 0;
      if (value > 255) value = 255;
      return byte'(value);
    endfunction
  endclass

  // Tile fills
  typedef struct packed {
    logic frame;
    logic [3:0] column;
    logic [4:0] row;
    logic [255:0] data;
    int block;
    logic reload;
  } fill_t;

  // Tile of frame tile column frame_column and band tile row row, for block row block_row
  function automatic fill_t make_tile(scene source, bit frame, int frame_column, int row, int block_row,
                                     int block, bit reload);
    fill_t tile;
    tile.frame = frame;
    tile.column = 4'(wrap(frame_column, TILE_COLUMNS));
    tile.row = 5'(row);
    tile.block = block;
    tile.reload = reload;
    for (int line = 0; line < TILE_HEIGHT; line++)
      for (int offset = 0; offset < TILE_WIDTH; offset++)
        tile.data[8 * (TILE_WIDTH * line + offset) +: 8] =
            source.pixel(frame, TILE_WIDTH * frame_column + offset, 16 * block_row - BLOCK_TOP + TILE_HEIGHT * row + line);
    return tile;
  endfunction

  // Tiles of frame tile columns first..last, frames alternating or one frame after the other
  function automatic void column_tiles(scene source, int first, int last, int block_row, int block, bit reload,
                                       bit frame_by_frame, ref fill_t tiles[$]);
    if (frame_by_frame) begin
      for (int frame = 0; frame < 2; frame++)
        for (int column = first; column <= last; column++)
          for (int row = 0; row < TILE_ROWS; row++)
            tiles.push_back(make_tile(source, frame[0], column, row, block_row, block, reload));
    end
    else begin
      for (int column = first; column <= last; column++)
        for (int row = 0; row < TILE_ROWS; row++)
          for (int frame = 0; frame < 2; frame++)
            tiles.push_back(make_tile(source, frame[0], column, row, block_row, block, reload));
    end
  endfunction

  // Stored tile of a natural one (the next frame is point-mirrored)
  function automatic void stored_tile(input bit frame, input int column, input int row,
                                      output int stored_column, output int stored_row);
    stored_column = frame ? wrap(13 - column, TILE_COLUMNS) : column;
    stored_row = frame ? TILE_ROWS - 1 - row : row;
  endfunction

  function automatic int bank_of(input int stored_column, input int stored_row);
    return (stored_column % 4 + stored_row) % 5;
  endfunction

  // Spiral offsets, walked once
  int spiral_x[LOCATIONS];
  int spiral_y[LOCATIONS];
  bit spiral_built = 0;

  function automatic void build_spiral();
    if (spiral_built) return;
    for (int location = 0; location < LOCATIONS; location++) spiral_offset(location, spiral_x[location], spiral_y[location]);
    spiral_built = 1;
  endfunction

  // Banks read in each of a block's 96 step slots, from the walk of its stored window
  // with one kept word per bank. Used only to aim fills at busy banks.
  function automatic logic [95:0][4:0] bank_reads(input int origin, input int hx, input int hy);
    logic [95:0][4:0] reads;
    int tag_column[5];
    int tag_row[5];
    bit held[5];
    int ox;
    int oy;
    int previous_x;
    int previous_y;
    int sx;
    int sy;
    int edge_x;
    int edge_y;
    bit row_edge;
    int columns[$];
    int rows[$];
    int bank;

    build_spiral();
    reads = '0;
    for (int bank_index = 0; bank_index < 5; bank_index++) held[bank_index] = 0;
    ox = 0;
    oy = 0;
    for (int step = 0; step < 96; step++) begin
      sx = wrap(origin - hx - ox, BAND_WIDTH);
      sy = BLOCK_TOP - hy - oy;
      row_edge = 1;
      edge_y = sy + step;
      edge_x = sx;
      if (step >= 16) begin
        previous_x = spiral_x[step - 16];
        previous_y = spiral_y[step - 16];
        ox = spiral_x[step - 15];
        oy = spiral_y[step - 15];
        sx = wrap(origin - hx - ox, BAND_WIDTH);
        sy = BLOCK_TOP - hy - oy;
        row_edge = (oy != previous_y);
        edge_x = (ox > previous_x) ? sx : wrap(sx + 15, BAND_WIDTH);
        edge_y = (oy > previous_y) ? sy : sy + 15;
      end
      columns.delete();
      rows.delete();
      if (row_edge) begin
        for (int column = sx / TILE_WIDTH; column <= (sx + 15) / TILE_WIDTH; column++) begin
          columns.push_back(wrap(column, TILE_COLUMNS));
          rows.push_back(edge_y / TILE_HEIGHT);
        end
      end
      else begin
        for (int row = sy / TILE_HEIGHT; row <= (sy + 15) / TILE_HEIGHT; row++) begin
          columns.push_back(edge_x / TILE_WIDTH);
          rows.push_back(row);
        end
      end
      foreach (columns[index]) begin
        bank = bank_of(columns[index], rows[index]);
        if (!held[bank] || tag_column[bank] != columns[index] || tag_row[bank] != rows[index]) begin
          reads[step][bank] = 1;
          held[bank] = 1;
          tag_column[bank] = columns[index];
          tag_row[bank] = rows[index];
        end
      end
    end
    return reads;
  endfunction

  // Fetch order rules, checked on every accepted fill and vector
  class fetch_rules;
    bit alternate;
    int planned[int];
    int accepted[int];
    int last_block;
    bit last_frame;

    function new();
      last_block = -1;
      alternate = 0;
    endfunction

    function void plan(int block, int count);
      if (!planned.exists(block)) planned[block] = 0;
      planned[block] += count;
    endfunction

    function void fill_accepted(fill_t tile, int vectors_accepted);
      int block;
      block = tile.block;
      if (!accepted.exists(block)) accepted[block] = 0;
      accepted[block]++;

      // Reload only after the previous row's last vector, block tiles after vector m - 2
      if (tile.reload)
        assert (vectors_accepted >= block)
        else fail($sformatf("fetch order: reload tile for block %0d before the previous row ended", block));
      else
        assert (vectors_accepted >= block - 1)
        else fail($sformatf("fetch order: tile of block %0d before vector %0d was accepted", block, block - 2));
      assert (vectors_accepted <= block)
      else fail($sformatf("fetch order: tile of block %0d after its vector", block));

      if (alternate && block == last_block)
        assert (tile.frame != last_frame)
        else fail($sformatf("fetch order: frames do not alternate in the tiles of block %0d", block));
      last_block = block;
      last_frame = tile.frame;
    endfunction

    function void vector_accepted(int block);
      int count;
      count = accepted.exists(block) ? accepted[block] : 0;
      if (planned.exists(block))
        assert (count == planned[block])
        else fail($sformatf("fetch order: vector %0d accepted with %0d of its %0d tiles", block, count, planned[block]));
    endfunction
  endclass

  // Register side of the configuration. Each accepted write, and each register reset,
  // makes a new set. A set is known to be in the core once later evidence shows it.
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h424D_4501;

  function automatic logic [11:0] weight_address(input int group, input int ring);
    return ADDRESS_WEIGHT + 12'(4 * (5 * group + ring));
  endfunction

  class register_model;
    configuration_t held;
    configuration_t sets[$];
    realtime set_time[$];
    int copied;
    int reset_set;

    function new();
      held = default_configuration();
      sets.push_back(held);
      set_time.push_back(0.0);
      copied = 0;
      reset_set = -1;
    endfunction

    function bit weight_register(logic [11:0] address, output int group, output int ring);
      int index;
      index = (int'(address) - int'(ADDRESS_WEIGHT)) / 4;
      group = index / 5;
      ring = index % 5;
      return address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 12'd60 && address[1:0] == 2'b00;
    endfunction

    // Expected read data, STATUS aside
    function logic [31:0] read(logic [11:0] address);
      int group;
      int ring;
      if (address == ADDRESS_ID) return ID_VALUE;
      if (address == ADDRESS_THRESHOLD) return {4'b0, held.threshold_high, 4'b0, held.threshold_low};
      if (weight_register(address, group, ring)) return {16'b0, held.weight[group][ring]};
      return 32'b0;
    endfunction

    // An accepted write to THRESHOLD or WEIGHT. It is acknowledged only after the previous
    // update has completed, so the set before it is in the core.
    function void write(logic [11:0] address, logic [31:0] data, realtime now);
      int group;
      int ring;
      if (address == ADDRESS_THRESHOLD) begin
        held.threshold_low = data[11:0];
        held.threshold_high = data[27:16];
      end
      else if (weight_register(address, group, ring)) held.weight[group][ring] = data[15:0];
      else return;
      if (copied < sets.size() - 1) copied = sets.size() - 1;
      sets.push_back(held);
      set_time.push_back(now);
    endfunction

    function void register_reset(realtime now);
      held = default_configuration();
      sets.push_back(held);
      set_time.push_back(now);
      reset_set = sets.size() - 1;
    endfunction

    // The first acknowledge after a register reset follows the copy of the defaults.
    function void acknowledged();
      if (reset_set >= 0 && copied < reset_set) copied = reset_set;
      reset_set = -1;
    endfunction

    function void all_copied();
      copied = sets.size() - 1;
    endfunction

    function int newest();
      return sets.size() - 1;
    endfunction
  endclass

  // One accepted vector and the configuration sets that may apply to it
  class expectation;
    block_search search;
    logic [39:0] vector;
    int block;
    longint accepted_cycle;
    int lowest;
    int highest;
  endclass

  // Initial vector fields
  function automatic logic [39:0] make_vector(input int vx, input int vy, input int bx, input int by);
    return {9'(by), 9'(bx), 11'(vy), 11'(vx)};
  endfunction

endpackage

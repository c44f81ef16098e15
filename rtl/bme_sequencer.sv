// Block sequencer.
// An accepted vector sets the window base, and the step generator then issues 96 steps: 16 row
// loads and the 80 moves of the spiral, each one new edge row or column of the previous-frame
// window in stored coordinates. Every step reads only the banks whose held tile differs from the
// one it needs, and the fill queues write in the banks that it leaves free. The step's shape then
// travels with the data, so the banks, aligners, array and adder tree see it at fixed edges, and
// the block's result returns through a two-entry output queue.
module bme_sequencer
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  // Initial vector port
  input  logic initial_valid,
  output logic initial_ready,
  input  logic [39:0] initial_vector,

  // Refined vector port
  output logic refined_valid,
  input  logic refined_ready,
  output logic [63:0] refined_vector,

  // Fill queues
  output logic [TILE_COLUMNS-1:0] column_hold,
  output logic [TILE_COLUMNS-1:0] column_hold_next,
  input  logic fill_pending_next,
  input  logic [FRAMES-1:0] head_valid,
  input  logic [FRAMES-1:0][BANKS-1:0] head_bank,
  input  logic [FRAMES-1:0][ADDRESS_BITS-1:0] head_word,
  output logic [FRAMES-1:0] write_grant,

  // Bank requests of both groups
  output logic [FRAMES-1:0][BANKS-1:0] read_request,
  output logic [FRAMES-1:0][BANKS-1:0] write_request,
  output logic [FRAMES-1:0][BANKS-1:0][ADDRESS_BITS-1:0] address_request,

  // Edge shape, one copy per group
  output logic [FRAMES-1:0] edge_valid,
  output logic [FRAMES-1:0] edge_row,
  output logic [FRAMES-1:0][2:0] edge_x_low,
  output logic [FRAMES-1:0][1:0] edge_y_low,
  output logic [FRAMES-1:0][BANKS-1:0][BANKS-1:0] position_bank,

  // Array and adder tree
  output logic shift_valid_early,
  output logic [1:0] shift_direction_early,
  output logic location_valid,
  output logic [6:0] location_index,

  // Compare unit
  output logic block_accept,
  output logic [39:0] block_vector,
  input  logic result_valid,
  input  logic [63:0] result_vector,

  // Configuration copy
  input  logic copy_wanted,
  input  logic core_configured,
  output logic copy_allowed
);

  localparam logic [6:0] LAST_STEP = 7'(STEPS - 1);
  localparam logic [6:0] FIRST_LOCATION_STEP = 7'(LOAD_STEPS - 1);
  localparam logic signed [VECTOR_BITS-1:0] LIMIT_X = VECTOR_BITS'(HALF_LIMIT_X);
  localparam logic signed [VECTOR_BITS-1:0] LIMIT_Y = VECTOR_BITS'(HALF_LIMIT_Y);

  // Array shift of every step, 16 loads upward and then the spiral
  function automatic logic [255:0] step_directions();
    logic [255:0] directions;
    directions = '0;
    for (int step = LOAD_STEPS; step < STEPS; step++) begin
      directions[2*step +: 2] = spiral_move(unsigned'(step - LOAD_STEPS + 1));
    end
    return directions;
  endfunction

  localparam logic [255:0] STEP_DIRECTIONS = step_directions();

  // Tile columns that a block at bx mod 8 can read
  function automatic logic [TILE_COLUMNS-1:0] search_columns(input logic [2:0] phase);
    logic [TILE_COLUMNS-1:0] columns;
    logic [3:0] distance;
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      distance = 4'(column) - {phase, 1'b0} + 4'd6;
      columns[column] = distance < 4'd14;
    end
    return columns;
  endfunction

  // Half vector toward zero, clamped. The clamp compares the whole component, while the
  // halving needs only the low eight bits, so both run side by side.
  function automatic logic [6:0] half_vector(input logic [VECTOR_BITS-1:0] component,
                                             input logic signed [VECTOR_BITS-1:0] limit);
    logic signed [VECTOR_BITS-1:0] value;
    logic signed [7:0] low;
    logic signed [7:0] rounded;
    value = signed'(component);
    low = signed'(component[7:0]);
    rounded = low + signed'({7'd0, low[7]});
    if (value > 2 * limit + 1) begin
      return limit[6:0];
    end else if (value < -2 * limit - 1) begin
      return 7'(-limit);
    end
    return 7'(rounded >>> 1);
  endfunction

  typedef struct packed {
    logic [BANKS-1:0] needed;
    logic [BANKS-1:0][ADDRESS_BITS-1:0] word;
    logic [BANKS-1:0][BANKS-1:0] position_bank;
  } edge_tiles_t;

  // Banks, words and tile positions of an edge row or column
  function automatic edge_tiles_t edge_tiles(input logic row, input logic [6:0] x, input logic [6:0] y);
    edge_tiles_t tiles;
    logic [3:0] column;
    logic [4:0] tile_row;
    logic needed;
    logic [2:0] bank;
    tiles = '0;
    for (int position = 0; position < BANKS; position++) begin
      if (row) begin
        column = x[6:3] + 4'(position);
        tile_row = y[6:2];
        needed = (position < 2) || (position == 2 && x[2:0] != 3'd0);
      end else begin
        column = x[6:3];
        tile_row = y[6:2] + 5'(position);
        needed = (position < 4) || (y[1:0] != 2'd0);
      end
      bank = tile_bank(column[1:0], tile_row);
      if (needed) begin
        tiles.needed[bank] = 1'b1;
        tiles.word[bank] = tile_word(column, tile_row);
        tiles.position_bank[position][bank] = 1'b1;
      end
    end
    return tiles;
  endfunction

  logic accept;
  logic vector_clock;
  logic [2:0] vector_phase;
  logic [6:0] base_x;
  logic [6:0] base_y;

  logic step_valid;
  logic window_clock;
  logic [6:0] step;
  logic step_first;
  logic step_row;
  logic [2:0] step_x_low;
  logic [1:0] step_y_low;
  edge_tiles_t step_tiles;
  shift_direction_t step_direction;
  shift_direction_t upcoming_direction;
  logic [6:0] window_x;
  logic [6:0] window_y;
  logic [2:0] step_phase;
  logic [1:0] group_offset;
  logic next_row;
  logic [6:0] next_x;
  logic [6:0] next_y;
  logic [6:0] next_window_x;
  logic [6:0] next_window_y;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] tag_valid;
  logic [BANKS-1:0][ADDRESS_BITS-1:0] tag_word;

  logic address_valid;
  logic address_row;
  logic [2:0] address_x_low;
  logic [1:0] address_y_low;
  logic [BANKS-1:0][BANKS-1:0] address_position_bank;
  shift_direction_t address_direction;
  logic [2:0] address_phase;
  logic address_location;
  logic address_location_first;
  shift_direction_t sram_direction;
  logic sram_location;
  logic sram_location_first;
  logic stack_location;
  logic stack_location_first;
  logic aligned_location;
  logic aligned_location_first;

  logic pop;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic front_free_next;
  logic tail_valid;
  logic [63:0] tail_vector;
  logic head_load;
  logic tail_load;
  logic head_clock;
  logic tail_clock;

  assign accept = initial_valid & initial_ready;

  // Input register
  bme_clock_gate u_vector_gate (
    .clock(clock),
    .enable(accept | reset),
    .scan_enable(scan_enable),
    .gated_clock(vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    block_vector <= initial_vector;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      block_accept <= 1'b0;
    end else begin
      block_accept <= accept;
    end
  end

  // Window base
  assign vector_phase = block_vector[24:22];
  assign base_x = {vector_phase, 4'd0} - half_vector(block_vector[10:0], LIMIT_X);
  assign base_y = 7'd32 - half_vector(block_vector[21:11], LIMIT_Y);

  // Step generator
  always_ff @(posedge clock) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else if (block_accept) begin
      step_valid <= 1'b1;
    end else if (step_valid && step == LAST_STEP) begin
      step_valid <= 1'b0;
    end
  end

  bme_clock_gate u_window_gate (
    .clock(clock),
    .enable(block_accept | step_valid | reset),
    .scan_enable(scan_enable),
    .gated_clock(window_clock)
  );

  // Next edge. The window starts 15 lines above its base, so that the 16 loads are ordinary
  // upward moves. The direction of a move is looked up one step ahead.
  always_comb begin
    next_window_x = window_x;
    next_window_y = window_y;
    if (block_accept) begin
      next_row = 1'b1;
      next_x = base_x;
      next_y = base_y;
      next_window_x = base_x;
      next_window_y = base_y - 7'd15;
    end else begin
      case (upcoming_direction)
        SHIFT_RIGHT: begin
          next_window_x = window_x - 7'd1;
          next_row = 1'b0;
          next_x = window_x - 7'd1;
          next_y = window_y;
        end
        SHIFT_LEFT: begin
          next_window_x = window_x + 7'd1;
          next_row = 1'b0;
          next_x = window_x + 7'd16;
          next_y = window_y;
        end
        SHIFT_DOWN: begin
          next_window_y = window_y - 7'd1;
          next_row = 1'b1;
          next_x = window_x;
          next_y = window_y - 7'd1;
        end
        default: begin
          next_window_y = window_y + 7'd1;
          next_row = 1'b1;
          next_x = window_x;
          next_y = window_y + 7'd16;
        end
      endcase
    end
  end

  // Step register, with the edge's banks decoded a cycle ahead of the tag compare
  always_ff @(posedge window_clock) begin
    window_x <= next_window_x;
    window_y <= next_window_y;
    step_row <= next_row;
    step_x_low <= next_x[2:0];
    step_y_low <= next_y[1:0];
    step_tiles <= edge_tiles(next_row, next_x, next_y);
    if (block_accept) begin
      step <= '0;
      step_direction <= SHIFT_UP;
      upcoming_direction <= SHIFT_UP;
      step_phase <= vector_phase;
      group_offset <= 2'd3 - vector_phase[1:0];
    end else begin
      step <= step + 7'd1;
      step_direction <= upcoming_direction;
      upcoming_direction <= shift_direction_t'(STEP_DIRECTIONS[{step + 7'd2, 1'b0} +: 2]);
    end
  end

  assign step_first = step == '0;

  // Tag compare
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank] = step_valid & step_tiles.needed[bank]
                      & (step_first | ~tag_valid[bank] | (tag_word[bank] != step_tiles.word[bank]));
    end
  end

  // Tags are dropped at each block's first step, because fills may have replaced held tiles.
  always_ff @(posedge clock) begin
    if (reset) begin
      tag_valid <= '0;
    end else if (step_valid && step_first) begin
      tag_valid <= bank_read;
    end else begin
      tag_valid <= tag_valid | bank_read;
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_read[bank]) begin
        tag_word[bank] <= step_tiles.word[bank];
      end
    end
  end

  // Slot arbitration, a read always wins
  always_comb begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      write_grant[frame] = head_valid[frame] & ~|(head_bank[frame] & bank_read);
      for (int bank = 0; bank < BANKS; bank++) begin
        read_request[frame][bank] = bank_read[bank];
        write_request[frame][bank] = write_grant[frame] & head_bank[frame][bank];
        if (!bank_read[bank]) begin
          address_request[frame][bank] = head_word[frame];
        end else if (frame == 0) begin
          address_request[frame][bank] = step_tiles.word[bank];
        end else begin
          address_request[frame][bank] = {step_tiles.word[bank][5:4] + group_offset, step_tiles.word[bank][3:0]};
        end
      end
    end
  end

  // Fill hold masks
  assign column_hold = (block_accept ? search_columns(vector_phase) : '0)
                     | (step_valid ? search_columns(step_phase) : '0)
                     | (address_valid ? search_columns(address_phase) : '0);

  // A block accepted at this edge is not yet decoded, so every column counts as held.
  assign column_hold_next = accept ? '1
                          : (block_accept ? search_columns(vector_phase) : '0)
                          | (step_valid ? search_columns(step_phase) : '0);

  // Step pipeline to the array
  always_ff @(posedge clock) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_location <= 1'b0;
      edge_valid <= '0;
      sram_location <= 1'b0;
      shift_valid_early <= 1'b0;
      stack_location <= 1'b0;
      aligned_location <= 1'b0;
      location_valid <= 1'b0;
    end else begin
      address_valid <= step_valid;
      address_location <= step_valid & (step >= FIRST_LOCATION_STEP);
      edge_valid <= {FRAMES{address_valid}};
      sram_location <= address_location;
      shift_valid_early <= edge_valid[0];
      stack_location <= sram_location;
      aligned_location <= stack_location;
      location_valid <= aligned_location;
    end
  end

  always_ff @(posedge clock) begin
    address_row <= step_row;
    address_x_low <= step_x_low;
    address_y_low <= step_y_low;
    address_position_bank <= step_tiles.position_bank;
    address_direction <= step_direction;
    address_phase <= step_phase;
    address_location_first <= step_valid && step == FIRST_LOCATION_STEP;
    sram_direction <= address_direction;
    sram_location_first <= address_location_first;
    shift_direction_early <= sram_direction;
    stack_location_first <= sram_location_first;
    aligned_location_first <= stack_location_first;
  end

  // One copy of the edge shape per group, kept apart because the groups sit at opposite ends
  (* keep *) always_ff @(posedge clock) begin
    edge_row <= {FRAMES{address_row}};
    edge_x_low <= {FRAMES{address_x_low}};
    edge_y_low <= {FRAMES{address_y_low}};
    position_bank <= {FRAMES{address_position_bank}};
  end

  always_ff @(posedge clock) begin
    if (aligned_location_first) begin
      location_index <= '0;
    end else if (aligned_location) begin
      location_index <= location_index + 7'd1;
    end
  end

  // Vector port ready
  assign pop = refined_valid & refined_ready;
  assign outstanding_next = outstanding + 2'(accept) - 2'(pop);
  assign front_free_next = ~accept & ~block_accept & (~step_valid | (step >= LAST_STEP - 7'd2));

  always_ff @(posedge clock) begin
    if (reset) begin
      initial_ready <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      initial_ready <= front_free_next & (outstanding_next < 2'd2) & ~fill_pending_next & core_configured & ~copy_wanted;
      outstanding <= outstanding_next;
    end
  end

  assign copy_allowed = ~initial_ready;

  // Output queue, the head drives the port
  assign head_load = (pop & tail_valid) | (result_valid & (~refined_valid | (pop & ~tail_valid)));
  assign tail_load = result_valid & refined_valid & (~pop | tail_valid);

  always_ff @(posedge clock) begin
    if (reset) begin
      refined_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      refined_valid <= result_valid | tail_valid | (refined_valid & ~pop);
      tail_valid <= tail_load | (tail_valid & ~pop);
    end
  end

  bme_clock_gate u_head_gate (
    .clock(clock),
    .enable(head_load | reset),
    .scan_enable(scan_enable),
    .gated_clock(head_clock)
  );

  bme_clock_gate u_tail_gate (
    .clock(clock),
    .enable(tail_load | reset),
    .scan_enable(scan_enable),
    .gated_clock(tail_clock)
  );

  always_ff @(posedge head_clock) begin
    refined_vector <= (pop & tail_valid) ? tail_vector : result_vector;
  end

  always_ff @(posedge tail_clock) begin
    tail_vector <= result_vector;
  end

  // Room for every result is reserved when its vector is accepted
  assert property (@(posedge clock) disable iff (reset) ~result_valid | ~tail_valid | pop);

endmodule

// The compare unit turns each location's sum into a cost and keeps the cheapest location of a
// block. At acceptance we classify the initial vector by its L1 norm, pick that class's five
// ring weights and halve and clamp the vector into the front register, which the active
// register takes over when the block's first sum arrives. The running minimum moves only on a
// strictly lower cost, so a tie stays with the earlier, inner location of the spiral.
module bme_compare
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic block_accept,
  input  logic [39:0] block_vector,
  input  logic [NORM_BITS-1:0] threshold_low,
  input  logic [NORM_BITS-1:0] threshold_high,
  input  logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] weight,
  input  logic sad_valid,
  input  logic [6:0] sad_index,
  input  logic [SAD_BITS-1:0] sad,
  output logic result_valid,
  output logic [63:0] result_vector
);

  localparam int HALF_X_BITS = 7;
  localparam int HALF_Y_BITS = 6;
  localparam int OFFSET_BITS = 4;
  localparam int SUM_BITS = 7;
  localparam int INDEX_VALUES = 128;
  localparam logic signed [HALF_X_BITS-1:0] HALF_X_MAX = HALF_X_BITS'(HALF_LIMIT_X);
  localparam logic signed [HALF_X_BITS-1:0] HALF_X_MIN = HALF_X_BITS'(-HALF_LIMIT_X);
  localparam logic signed [HALF_Y_BITS-1:0] HALF_Y_MAX = HALF_Y_BITS'(HALF_LIMIT_Y);
  localparam logic signed [HALF_Y_BITS-1:0] HALF_Y_MIN = HALF_Y_BITS'(-HALF_LIMIT_Y);
  localparam logic signed [VECTOR_BITS-2:0] LIMIT_X = (VECTOR_BITS-1)'(HALF_LIMIT_X);
  localparam logic signed [VECTOR_BITS-2:0] LIMIT_Y = (VECTOR_BITS-1)'(HALF_LIMIT_Y);

  typedef struct packed {
    logic [1:0] motion_class;
    logic signed [HALF_X_BITS-1:0] half_x;
    logic signed [HALF_Y_BITS-1:0] half_y;
    logic clamp_x;
    logic clamp_y;
    logic [BLOCK_BITS-1:0] block_x;
    logic [BLOCK_BITS-1:0] block_y;
  } block_info_t;

  // Offset of each spiral location, y in the high half. Indexes past the spiral read zero.
  function automatic logic [INDEX_VALUES-1:0][2*OFFSET_BITS-1:0] spiral_offsets();
    logic [INDEX_VALUES-1:0][2*OFFSET_BITS-1:0] table_value;
    int x;
    int y;
    x = 0;
    y = 0;
    table_value = '0;
    for (int unsigned location = 1; location < LOCATIONS; location++) begin
      case (spiral_move(location))
        SHIFT_RIGHT: x = x + 1;
        SHIFT_LEFT: x = x - 1;
        SHIFT_DOWN: y = y + 1;
        SHIFT_UP: y = y - 1;
      endcase
      table_value[location] = {OFFSET_BITS'(y), OFFSET_BITS'(x)};
    end
    return table_value;
  endfunction

  localparam logic [INDEX_VALUES-1:0][2*OFFSET_BITS-1:0] SPIRAL_OFFSET = spiral_offsets();

  // Halving toward zero
  function automatic logic signed [VECTOR_BITS-2:0] halve(input logic signed [VECTOR_BITS-1:0] value);
    return value[VECTOR_BITS-1:1] + (VECTOR_BITS-1)'(value[VECTOR_BITS-1] & value[0]);
  endfunction

  // Block information at acceptance
  logic signed [VECTOR_BITS-1:0] vector_x;
  logic signed [VECTOR_BITS-1:0] vector_y;
  logic [VECTOR_BITS-1:0] magnitude_x;
  logic [VECTOR_BITS-1:0] magnitude_y;
  logic [NORM_BITS-1:0] norm;
  logic signed [VECTOR_BITS-2:0] half_x_full;
  logic signed [VECTOR_BITS-2:0] half_y_full;
  block_info_t arriving;
  logic [RINGS-1:0][WEIGHT_BITS-1:0] arriving_weight;

  assign vector_x = block_vector[VECTOR_BITS-1:0];
  assign vector_y = block_vector[2*VECTOR_BITS-1:VECTOR_BITS];
  assign magnitude_x = vector_x[VECTOR_BITS-1] ? -vector_x : vector_x;
  assign magnitude_y = vector_y[VECTOR_BITS-1] ? -vector_y : vector_y;
  assign norm = NORM_BITS'(magnitude_x) + NORM_BITS'(magnitude_y);
  assign half_x_full = halve(vector_x);
  assign half_y_full = halve(vector_y);

  always_comb begin
    if (norm < threshold_low) begin
      arriving.motion_class = 2'd0;
    end else if (norm < threshold_high) begin
      arriving.motion_class = 2'd1;
    end else begin
      arriving.motion_class = 2'd2;
    end
    arriving_weight = weight[arriving.motion_class];

    arriving.clamp_x = 1'b1;
    if (half_x_full > LIMIT_X) begin
      arriving.half_x = HALF_X_MAX;
    end else if (half_x_full < -LIMIT_X) begin
      arriving.half_x = HALF_X_MIN;
    end else begin
      arriving.half_x = half_x_full[HALF_X_BITS-1:0];
      arriving.clamp_x = 1'b0;
    end

    arriving.clamp_y = 1'b1;
    if (half_y_full > LIMIT_Y) begin
      arriving.half_y = HALF_Y_MAX;
    end else if (half_y_full < -LIMIT_Y) begin
      arriving.half_y = HALF_Y_MIN;
    end else begin
      arriving.half_y = half_y_full[HALF_Y_BITS-1:0];
      arriving.clamp_y = 1'b0;
    end

    arriving.block_x = block_vector[30:22];
    arriving.block_y = block_vector[39:31];
  end

  // Front and active registers. Location 0 arrives in the same cycle as the active
  // register loads and takes its weight from the front register, which leaves the
  // active register without a ring 0 weight.
  logic front_clock;
  logic active_clock;
  logic block_start;
  block_info_t front;
  block_info_t active;
  logic [RINGS-1:0][WEIGHT_BITS-1:0] front_weight;
  logic [RINGS-1:1][WEIGHT_BITS-1:0] active_weight;

  assign block_start = sad_valid && (sad_index == '0);

  bme_clock_gate u_front_gate (
    .clock(clock),
    .enable(block_accept),
    .scan_enable(scan_enable),
    .gated_clock(front_clock)
  );

  bme_clock_gate u_active_gate (
    .clock(clock),
    .enable(block_start),
    .scan_enable(scan_enable),
    .gated_clock(active_clock)
  );

  always_ff @(posedge front_clock) begin
    front <= arriving;
    front_weight <= arriving_weight;
  end

  always_ff @(posedge active_clock) begin
    active <= front;
    active_weight <= front_weight[RINGS-1:1];
  end

  // Cost
  logic [WEIGHT_BITS-1:0] ring_weight;
  logic cost_valid;
  logic [6:0] cost_index;
  logic [COST_BITS-1:0] cost;

  always_comb begin
    case (spiral_ring(32'(sad_index)))
      3'd0: ring_weight = front_weight[0];
      3'd1: ring_weight = active_weight[1];
      3'd2: ring_weight = active_weight[2];
      3'd3: ring_weight = active_weight[3];
      default: ring_weight = active_weight[4];
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sad_valid;
    end
  end

  always_ff @(posedge clock) begin
    cost <= COST_BITS'(sad) + COST_BITS'(ring_weight);
    cost_index <= sad_index;
  end

  // Running minimum
  logic [COST_BITS-1:0] best_cost;
  logic [6:0] best_index;
  logic search_done;

  always_ff @(posedge clock) begin
    if (cost_valid && ((cost_index == '0) || (cost < best_cost))) begin
      best_cost <= cost;
      best_index <= cost_index;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      search_done <= 1'b0;
    end else begin
      search_done <= cost_valid && (cost_index == 7'(LOCATIONS - 1));
    end
  end

  // Result. The output queue's head register is the E108 register, so the
  // result leaves here unregistered, one edge after the last minimum.
  logic signed [OFFSET_BITS-1:0] offset_x;
  logic signed [OFFSET_BITS-1:0] offset_y;
  logic signed [SUM_BITS-1:0] refined_half_x;
  logic signed [SUM_BITS-1:0] refined_half_y;

  assign offset_x = SPIRAL_OFFSET[best_index][OFFSET_BITS-1:0];
  assign offset_y = SPIRAL_OFFSET[best_index][2*OFFSET_BITS-1:OFFSET_BITS];
  assign refined_half_x = SUM_BITS'(active.half_x) + SUM_BITS'(offset_x);
  assign refined_half_y = SUM_BITS'(active.half_y) + SUM_BITS'(offset_y);

  assign result_valid = search_done;
  assign result_vector[10:0] = {(VECTOR_BITS-1)'(refined_half_x), 1'b0};
  assign result_vector[21:11] = {(VECTOR_BITS-1)'(refined_half_y), 1'b0};
  assign result_vector[30:22] = active.block_x;
  assign result_vector[39:31] = active.block_y;
  assign result_vector[56:40] = best_cost;
  assign result_vector[58:57] = active.motion_class;
  assign result_vector[61:59] = spiral_ring(32'(best_index));
  assign result_vector[62] = active.clamp_x;
  assign result_vector[63] = active.clamp_y;

endmodule

// Core side of the configuration handshake, which copies the held registers into the core.
module bme_config_core
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic update_request_sync,
  input  logic copy_allowed,
  input  logic [NORM_BITS-1:0] held_threshold_low,
  input  logic [NORM_BITS-1:0] held_threshold_high,
  input  logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] held_weight,
  output logic copy_wanted,
  output logic update_acknowledge,
  output logic core_configured,
  output logic [NORM_BITS-1:0] threshold_low,
  output logic [NORM_BITS-1:0] threshold_high,
  output logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] weight
);

  logic copy;

  // The held registers are frozen from the request until the acknowledge has fallen
  // on the register side, and are stable whenever copy is true.
  assign copy_wanted = update_request_sync && !update_acknowledge;
  assign copy = copy_wanted && copy_allowed;

  // Handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      update_acknowledge <= 1'b0;
      core_configured <= 1'b0;
    end else if (copy) begin
      update_acknowledge <= 1'b1;
      core_configured <= 1'b1;
    end else if (!update_request_sync) begin
      update_acknowledge <= 1'b0;
    end
  end

  // Shadow registers
  always_ff @(posedge clock) begin
    if (reset) begin
      threshold_low <= DEFAULT_THRESHOLD_LOW;
      threshold_high <= DEFAULT_THRESHOLD_HIGH;
    end else if (copy) begin
      threshold_low <= held_threshold_low;
      threshold_high <= held_threshold_high;
    end
  end

  always_ff @(posedge clock) begin
    for (int motion_class = 0; motion_class < CLASSES; motion_class++) begin
      for (int ring = 0; ring < RINGS; ring++) begin
        if (reset) begin
          weight[motion_class][ring] <= default_weight(motion_class, ring);
        end else if (copy) begin
          weight[motion_class][ring] <= held_weight[motion_class][ring];
        end
      end
    end
  end

endmodule

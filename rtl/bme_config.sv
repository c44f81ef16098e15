// The register port holds the thresholds and weights on reg_clk and hands them to the core by a
// four-phase request. Whenever the held values are newer than the core's copy, or the core
// reports no copy since its reset, we raise the request and freeze the held registers until the
// acknowledge has come back and gone again. Writes to held registers wait while that runs, and
// after a register reset no access is acknowledged until the defaults have reached the core.
module bme_config
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic config_req,
  input  logic config_write,
  input  logic [11:0] config_addr,
  input  logic [31:0] config_wdata,
  output logic config_ack,
  output logic [31:0] config_rdata,
  output logic update_request,
  input  logic update_acknowledge_sync,
  input  logic core_configured_sync,
  output logic [NORM_BITS-1:0] held_threshold_low,
  output logic [NORM_BITS-1:0] held_threshold_high,
  output logic [CLASSES-1:0][RINGS-1:0][WEIGHT_BITS-1:0] held_weight
);

  localparam logic [31:0] IDENTIFIER = 32'h424D_4501;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h008;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h010;

  function automatic logic [11:0] weight_address(input int unsigned motion_class, input int unsigned ring);
    return WEIGHT_ADDRESS + 12'(4 * (RINGS * motion_class + ring));
  endfunction

  logic releasing;
  logic dirty;
  logic copy_done;

  // Address decode
  logic threshold_selected;
  logic [CLASSES-1:0][RINGS-1:0] weight_selected;
  logic held_selected;

  assign threshold_selected = (config_addr == THRESHOLD_ADDRESS);

  always_comb begin
    for (int motion_class = 0; motion_class < CLASSES; motion_class++) begin
      for (int ring = 0; ring < RINGS; ring++) begin
        weight_selected[motion_class][ring] = (config_addr == weight_address(motion_class, ring));
      end
    end
  end

  assign held_selected = threshold_selected || (|weight_selected);

  // Access acceptance. A request seen while config_ack is high is the one just completed.
  logic update_idle;
  logic access_accept;
  logic held_write;

  assign update_idle = !update_request && !releasing;
  assign access_accept = config_req && !config_ack && copy_done && (update_idle || !config_write || !held_selected);
  assign held_write = access_accept && config_write && held_selected;

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (config_addr == ID_ADDRESS) begin
      read_value = IDENTIFIER;
    end
    if (config_addr == STATUS_ADDRESS) begin
      read_value[0] = dirty;
      read_value[1] = core_configured_sync;
    end
    if (threshold_selected) begin
      read_value[NORM_BITS-1:0] = held_threshold_low;
      read_value[16+NORM_BITS-1:16] = held_threshold_high;
    end
    for (int motion_class = 0; motion_class < CLASSES; motion_class++) begin
      for (int ring = 0; ring < RINGS; ring++) begin
        if (weight_selected[motion_class][ring]) begin
          read_value[WEIGHT_BITS-1:0] = held_weight[motion_class][ring];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      config_ack <= 1'b0;
      config_rdata <= '0;
    end else begin
      config_ack <= access_accept;
      config_rdata <= (access_accept && !config_write) ? read_value : '0;
    end
  end

  // Held registers
  // A register reset drops the request at its first edge but loads the defaults one edge
  // later. By then the core has seen the request fall, so a copy that was under way never
  // samples words in the middle of a change. This holds while core_clk is at least four
  // times faster than reg_clk.
  logic held_reset;

  always_ff @(posedge clock) begin
    held_reset <= reset;
  end

  always_ff @(posedge clock) begin
    if (held_reset) begin
      held_threshold_low <= DEFAULT_THRESHOLD_LOW;
      held_threshold_high <= DEFAULT_THRESHOLD_HIGH;
    end else if (held_write && threshold_selected) begin
      held_threshold_low <= config_wdata[NORM_BITS-1:0];
      held_threshold_high <= config_wdata[16+NORM_BITS-1:16];
    end
  end

  always_ff @(posedge clock) begin
    for (int motion_class = 0; motion_class < CLASSES; motion_class++) begin
      for (int ring = 0; ring < RINGS; ring++) begin
        if (held_reset) begin
          held_weight[motion_class][ring] <= default_weight(motion_class, ring);
        end else if (held_write && weight_selected[motion_class][ring]) begin
          held_weight[motion_class][ring] <= config_wdata[WEIGHT_BITS-1:0];
        end
      end
    end
  end

  // Update request. A reset enters the release phase first, which makes a stale
  // acknowledge fall before a new request can rise.
  always_ff @(posedge clock) begin
    if (reset) begin
      update_request <= 1'b0;
      releasing <= 1'b1;
      dirty <= 1'b1;
      copy_done <= 1'b0;
    end else if (update_request) begin
      if (update_acknowledge_sync) begin
        update_request <= 1'b0;
        releasing <= 1'b1;
        dirty <= 1'b0;
        copy_done <= 1'b1;
      end
    end else if (releasing) begin
      if (!update_acknowledge_sync) begin
        releasing <= 1'b0;
      end
    end else if (held_write) begin
      dirty <= 1'b1;
    end else if (dirty || !core_configured_sync) begin
      update_request <= 1'b1;
    end
  end

endmodule

// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module bme_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  // Synthesis maps these two stages to the kit's flop with an asynchronous clear. That cell
  // has no scan twin, and scan insertion leaves it off the chains.
  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : second_stage_n;

endmodule

// ============================================================================
// aare_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module aare_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset
);

  logic first_stage;
  logic second_stage;

  // Both edges of rst_n are synchronized, so these two flops have no reset
  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  // Scan controls reset directly from the pin
  assign reset = test_mode ? !rst_n : !second_stage;

  // The port masks take the flop alone, so that rst_n reaches no output
  // without a flop
  assign port_reset = !second_stage;

endmodule

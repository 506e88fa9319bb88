// ============================================================================
// kf_reset_sync.sv : two-flop reset synchronizer with test bypass
// ============================================================================

module kf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_n;
  logic second_n;

  // Assertion and release both pass the two flops, so the reset seen by the
  // logic changes only on clk. These flops stay out of the scan chains.
  always_ff @(posedge clk) begin
    first_n  <= rst_n;
    second_n <= first_n;
  end

  // Scan and test patterns drive the reset from the pin
  assign rst_sync_n = test_mode ? rst_n : second_n;

endmodule

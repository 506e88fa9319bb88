// ============================================================================
// kf_refit_x_tb.sv : four-state reset check of the refit block
// ============================================================================

`timescale 1ns/1ps

module kf_refit_x_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES   = 200;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         candidate_valid;
  logic         candidate_ready;
  logic [191:0] candidate_data;
  logic         stub_valid;
  logic [127:0] stub_data;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  kf_refit dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .candidate_valid (candidate_valid),
    .candidate_ready (candidate_ready),
    .candidate_data  (candidate_data),
    .stub_valid      (stub_valid),
    .stub_data       (stub_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clock
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Control outputs
  int failures = 0;

  task automatic check_known(input int cycle);
    if ((^candidate_ready) === 1'bx) begin
      $display("FOUR-STATE FAIL: candidate_ready is %b at cycle %0d", candidate_ready, cycle);
      failures++;
    end
    if ((^result_valid) === 1'bx) begin
      $display("FOUR-STATE FAIL: result_valid is %b at cycle %0d", result_valid, cycle);
      failures++;
    end
    if ((^scan_out) === 1'bx) begin
      $display("FOUR-STATE FAIL: scan_out is %b at cycle %0d", scan_out, cycle);
      failures++;
    end
  endtask

  // Stimulus
  // Every register starts at X, so rst_n is the first known value the
  // design sees. The other inputs hold these values throughout.
  initial begin
    rst_n           = 1'b0;
    candidate_valid = 1'b0;
    candidate_data  = '0;
    stub_valid      = 1'b0;
    stub_data       = '0;
    result_ready    = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      check_known(cycle);
    end

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown control samples", failures);
    $fatal(1);
  end

endmodule

// ============================================================================
// kf_reset_pipeline.sv : reset distribution, one branch per tile column
// ============================================================================

module kf_reset_pipeline #(
  parameter int COLUMNS = 8
) (
  input  logic               clk,
  input  logic               rst_sync_n,
  output logic [COLUMNS-1:0] column_rst_n,
  output logic               west_open,
  output logic               east_open,
  output logic               columns_running
);

  logic               root_n;
  logic [COLUMNS-1:0] branch_third_n;
  logic               east_open_q;
  logic               columns_running_q;

  // ==========================================================================
  // Root and column branches
  // ==========================================================================

  // The branches carry the same value and are kept apart on purpose: each one
  // is placed along the band toward its own tile column.
  always_ff @(posedge clk) begin
    root_n <= rst_sync_n;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_branch
    logic first_n;
    logic second_n;
    logic third_n;

    (* keep *)
    always_ff @(posedge clk) begin
      first_n  <= root_n;
      second_n <= first_n;
      third_n  <= second_n;
    end

    assign branch_third_n[column] = third_n;
  end

  assign column_rst_n = branch_third_n;

  // ==========================================================================
  // Port gates
  // ==========================================================================

  // A port closes as soon as the synchronized reset falls and opens only once
  // the logic behind it has left reset. The west ports sit beside the
  // synchronizer; the east gate is registered once for the distance.
  assign west_open = rst_sync_n & branch_third_n[0];

  always_ff @(posedge clk) begin
    east_open_q       <= root_n & branch_third_n[COLUMNS-1];
    columns_running_q <= &branch_third_n;
  end

  assign east_open       = east_open_q;
  assign columns_running = columns_running_q;

endmodule

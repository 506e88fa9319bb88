// ============================================================================
// kf_output_buffer.sv : two-entry result buffer at the east edge
// ============================================================================

module kf_output_buffer #(
  parameter int WIDTH = 101
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             east_open,

  input  logic             stage_valid,
  input  logic [WIDTH-1:0] stage_data,
  output logic             stage_take,

  output logic             result_valid,
  input  logic             result_ready,
  output logic [127:0]     result_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;

  logic             pop;
  logic             out_load;

  // ==========================================================================
  // Output and spare registers
  // ==========================================================================

  // The spare entry decides whether a result is taken, so result_ready never
  // reaches the merge chain
  assign stage_take = stage_valid & !spare_valid_q;
  assign pop        = out_valid_q & result_ready;
  assign out_load   = pop | !out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q   <= east_open & (spare_valid_q | stage_take);
        spare_valid_q <= spare_valid_q & stage_take;
      end else begin
        out_valid_q   <= east_open;
        spare_valid_q <= spare_valid_q | stage_take;
      end
    end
  end

  logic out_clk;
  logic spare_clk;

  kf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  kf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (stage_take & !(out_load & !spare_valid_q)),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= spare_valid_q ? spare_data_q : stage_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= stage_data;
  end

  // ==========================================================================
  // Result port
  // ==========================================================================

  // Bits above the status field are zero by definition of the result word
  assign result_valid = out_valid_q;
  assign result_data  = {{(128 - WIDTH){1'b0}}, out_data_q};

endmodule

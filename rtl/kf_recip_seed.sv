// ============================================================================
// kf_recip_seed.sv : innovation variance normalize and reciprocal seed
// ============================================================================

module kf_recip_seed (
  input  logic               clk,
  input  logic signed [17:0] variance,
  output logic signed [17:0] normalized,
  output logic signed [17:0] seed,
  output logic        [4:0]  exponent,
  output logic               clamped
);

  // ==========================================================================
  // Seed table
  // ==========================================================================

  // TABLE[i] = floor((2^34 + D) / (2 D)) with D = 2^16 + 1024 i + 512
  function automatic logic [64*17-1:0] seed_values();
    logic [64*17-1:0] table_values;
    longint           divisor;

    for (int i = 0; i < 64; i++) begin
      divisor                  = 64'sd65536 + 64'sd1024 * i + 64'sd512;
      table_values[17*i +: 17] = 17'(((64'sd1 <<< 34) + divisor) / (2 * divisor));
    end
    return table_values;
  endfunction

  localparam logic [64*17-1:0] SEED = seed_values();

  // ==========================================================================
  // Cycle 1: clamp and leading one
  // ==========================================================================

  logic        not_positive;
  logic [16:0] positive;
  logic [4:0]  shift;

  assign not_positive = variance[17] || (variance == '0);
  assign positive     = not_positive ? 17'd1 : variance[16:0];

  always_comb begin
    shift = 5'd16;
    for (int k = 0; k < 17; k++) begin
      if (positive[k]) begin
        shift = 5'(16 - k);
      end
    end
  end

  logic [16:0] positive_q;
  logic [4:0]  shift_q;

  always_ff @(posedge clk) begin
    positive_q <= positive;
    shift_q    <= shift;
    clamped    <= not_positive;
  end

  // ==========================================================================
  // Cycle 2: normalize and table read
  // ==========================================================================

  logic [16:0] shifted;

  assign shifted    = positive_q << shift_q;
  assign normalized = {1'b0, shifted};
  assign seed       = {1'b0, SEED[17*shifted[15:10] +: 17]};
  assign exponent   = shift_q;

endmodule

// ============================================================================
// kf_tile_context.sv : one track context in gated registers
// ============================================================================

module kf_tile_context (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         header_write,
  input  logic         row_write,
  input  logic         done_write,
  input  logic         stub_write,
  input  logic [2:0]   steps,
  input  logic [2:0]   address_index,
  input  logic [223:0] load_data,
  input  logic [197:0] initial_state,
  input  logic [197:0] done_state,
  input  logic         done_clamp,
  input  logic         done_saturation,
  input  logic [47:0]  stub_data,
  input  logic         stub_overwritten,
  output logic [197:0] state,
  output logic [7:0]   tag,
  output logic [2:0]   status,
  output logic [17:0]  cluster_phi,
  output logic [17:0]  cluster_z,
  output logic [10:0]  stub_address,
  output logic [35:0]  coefficients,
  output logic [47:0]  held_stub
);

  localparam int ROW_BITS    = 252;
  localparam int UPDATE_BITS = 36;
  localparam int STUB_STEPS  = 6;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The gate stays open during reset so that the status flags clear.
  logic write_enable;
  logic gated_clk;

  assign write_enable = header_write | row_write | done_write | stub_write | ~rst_n;

  kf_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [ROW_BITS-1:0] row;
  logic [65:0]         addresses;

  always_ff @(posedge gated_clk) begin
    if (header_write) begin
      state <= initial_state;
    end else if (done_write) begin
      state <= done_state;
    end

    if (header_write) begin
      tag         <= load_data[9:2];
      cluster_phi <= load_data[99:82];
      cluster_z   <= load_data[117:100];
      addresses   <= load_data[183:118];
      row[39:0]   <= load_data[223:184];
    end

    if (row_write) begin
      row[ROW_BITS-1:40] <= load_data[ROW_BITS-41:0];
    end

    if (stub_write) begin
      held_stub <= stub_data;
    end
  end

  // Status bits: saturation, clamp, overwritten
  always_ff @(posedge gated_clk) begin
    if (!rst_n || header_write) begin
      status <= '0;
    end else begin
      status <= status | {done_write & done_saturation, done_write & done_clamp, stub_write & stub_overwritten};
    end
  end

  // ==========================================================================
  // Step selects
  // ==========================================================================

  // Step j takes the resolution codes of update j and the noise codes of
  // update j + 1; the cluster step has no following noise.
  always_comb begin
    coefficients = '0;
    for (int index = 0; index < STUB_STEPS; index++) begin
      if (steps == 3'(index)) begin
        coefficients = {row[UPDATE_BITS*(index+1)+12 +: 24], row[UPDATE_BITS*index +: 12]};
      end
    end
    if (steps == 3'(STUB_STEPS)) begin
      coefficients = {24'b0, row[UPDATE_BITS*STUB_STEPS +: 12]};
    end
  end

  always_comb begin
    stub_address = '0;
    for (int index = 0; index < STUB_STEPS; index++) begin
      if (address_index == 3'(index)) begin
        stub_address = addresses[11*index +: 11];
      end
    end
  end

endmodule

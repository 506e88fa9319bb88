// ============================================================================
// icg_cell.sv : behaviour of the kit clock gate for proofs
// ============================================================================

// The enable is latched while CLK is low
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

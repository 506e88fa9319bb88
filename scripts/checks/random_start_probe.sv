// ============================================================================
// random_start_probe.sv : registers sampled before the first clock edge
// ============================================================================

module random_start_probe #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  // Before the first rising clock edge, which comes at half a period
  initial begin
    #0.1;
    $display("RANDOM START PROBE %m %h", value);
  end

endmodule

// Tile registers
bind kf_tile_control random_start_probe #(.WIDTH(4)) probe_active (.value(active));
bind kf_tile_control random_start_probe #(.WIDTH(16)) probe_older (.value(older));
bind kf_tile_context random_start_probe #(.WIDTH(198)) probe_state (.value(state));
bind kf_tile_context random_start_probe #(.WIDTH(8)) probe_tag (.value(tag));
bind kf_tile_context random_start_probe #(.WIDTH(3)) probe_status (.value(status));
bind kf_tile_context random_start_probe #(.WIDTH(18)) probe_cluster_phi (.value(cluster_phi));
bind kf_tile_context random_start_probe #(.WIDTH(48)) probe_held_stub (.value(held_stub));
bind kf_mac random_start_probe #(.WIDTH(18)) probe_result (.value(result));
bind kf_mac random_start_probe #(.WIDTH(1)) probe_clipped (.value(clipped));

// Block registers, bound only where the block is built
`ifdef RANDOM_START_BLOCK
bind kf_candidate_port random_start_probe #(.WIDTH(2)) probe_skid (.value({head_valid_q, tail_valid_q}));
bind fakeram_256x64 random_start_probe #(.WIDTH(64)) probe_read (.value(rd_out));
`endif

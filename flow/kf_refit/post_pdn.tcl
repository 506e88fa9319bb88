# ============================================================================
# post_pdn.tcl : kf_refit grid clean-up and supply checks
# ============================================================================

# M6 keep-outs over the tiles, needed by pdngen only
foreach obstruction $::top_pdn_keepouts {
  odb::dbObstruction_destroy $obstruction
}

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis with PSM-0021. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# ============================================================================
# post_pdn.tcl : kf_refit grid clean-up and supply checks
# ============================================================================

foreach obstruction $::top_pdn_keepouts {
  odb::dbObstruction_destroy $obstruction
}

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# ============================================================================
# tile_views.tcl : abstract and Liberty view of the routed tile
# ============================================================================

# Run through ORFS ('make run RUN_SCRIPT=...') with one corner in CORNERS.
# VIEWS_DIR receives kf_tile_CORNER.lib and, from the typical session,
# kf_tile.lef.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "tile_views.tcl: one corner per session, not $corner"
}

read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The ports get no driving cell here, since write_timing_model would count
# its delay into every arc of the view.
set ::env(NO_DRIVING_CELL) 1
set ::clock_tree_built     1
read_sdc $::env(TIMING_SDC)

read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model adds any source latency to the model
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -scene $corner -library_name kf_tile_$corner -cell_name kf_tile \
    $::env(VIEWS_DIR)/kf_tile_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/kf_tile.lef
}

report_clock_latency -scenes $corner

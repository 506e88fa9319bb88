# ============================================================================
# cts_repair.tcl : constraints on the built tree, then repair
# ============================================================================

# The port delays refer to the register nearest the mean clock arrival,
# which exists only now, so the SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

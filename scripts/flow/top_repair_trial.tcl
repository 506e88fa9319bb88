# ============================================================================
# top_repair_trial.tcl : setup repair trial on the placed block
# ============================================================================

# Reads the placed block with the sign-off view of the functional SDC
# (scan_en and test_mode held at 0) and placement parasitics, runs one setup
# repair and reports the slack before and after. The flow's own repair comes
# with the clock tree; this shows how far placement is from closure.
# Run from the project root: openroad -exit scripts/flow/top_repair_trial.tcl

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set variant  [expr {[info exists ::env(TILE_VARIANT)] ? $::env(TILE_VARIANT) : "m6"}]

source $platform/liberty_suppressions.tcl
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
    read_liberty $lib
}
read_liberty build/flow/kf_tile/views/$variant/kf_tile_slow.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db  build/flow/kf_refit/results/asap7/kf_refit/base/3_place.odb
read_sdc constraints/kf_refit_func.sdc
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc report_slack {label} {
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    puts [format "%-7s WNS %.1f ps, TNS %.1f ps" $label $wns $tns]
}

estimate_parasitics -placement
report_slack before

repair_timing -setup -setup_margin 0
estimate_parasitics -placement
report_slack after

report_checks -path_delay max -group_path_count 1 -format end

# ============================================================================
# place_report.tcl : placement figures, worst paths and a picture
# ============================================================================

# Run through ORFS ('make run RUN_SCRIPT=...'), which provides the corners,
# the libraries and the result folders. FUNCTIONAL_SDC is the mode to report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells     0
set taps      0
set area      0.0
set slvt      0
set scan      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDFH* $name]} {
        incr scan
    }
}

puts [format "Outline:      die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "Cells:        %d placed (%d scan flip-flops, %.1f%% SLVT), %d taps" \
    $cells $scan [expr {100.0 * $slvt / $cells}] $taps]
puts [format "Utilization:  %.1f%% (%.1f um2 of %.1f um2)" \
    [expr {100.0 * $area / $core_area}] $area $core_area]

# ----------------------------------------------------------------------------
# Timing, functional mode, ideal clock, placement parasitics
# ----------------------------------------------------------------------------

# The flow's own SDC leaves scan_en free; the report holds it at 0 as
# sign-off does in the functional mode.
unset -nocomplain ::env(FREE_SCAN_ENABLE)
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "Setup, slow:  WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts [format "Hold, fast:   WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

puts "\nWorst setup paths at the slow corner"
report_checks -scenes slow -path_delay max -group_path_count 10 -format summary
report_checks -scenes slow -path_delay max -format full

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set picture $::env(REPORTS_DIR)/placement.png
gui::show "
    gui::fit
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Instances/*} visible true
    gui::set_display_controls {Layers/M5} visible true
    gui::set_display_controls {Layers/M6} visible true
    gui::set_display_controls {Shape Types/*} visible true
    gui::set_display_controls {Nets/Power} visible true
    gui::set_display_controls {Nets/Ground} visible true
    save_image -width 600 $picture
" false
puts "Picture:      $picture"

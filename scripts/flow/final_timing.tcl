# ============================================================================
# final_timing.tcl : routed timing at each corner and a picture
# ============================================================================

# The stock report reads the SPEF once, into the first corner only
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ----------------------------------------------------------------------------
# Slack and clock
# ----------------------------------------------------------------------------

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "Final setup, slow: WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts [format "Final hold, slow:  WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
puts [format "Final hold, fast:  WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]

report_checks -scenes slow -path_delay max -format full_clock_expanded
report_checks -scenes fast -path_delay min -format full_clock_expanded
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set picture $::env(REPORTS_DIR)/routed.png
gui::show "
    gui::fit
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Instances/*} visible true
    gui::set_display_controls {Layers/*} visible true
    gui::set_display_controls {Nets/*} visible true
    gui::set_display_controls {Shape Types/*} visible true
    gui::set_display_controls {Instances/Physical/Fill cell} visible false
    save_image -width 600 $picture
" false
puts "Picture: $picture"

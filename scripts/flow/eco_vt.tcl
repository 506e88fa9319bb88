# ============================================================================
# eco_vt.tcl : setup repair on a routed level by threshold swaps alone
# ============================================================================

# Reads the routed database and its extracted parasitics (copied into the
# results as 6_0_eco.*) and swaps logic cells on the setup paths that miss
# ECO_VT_MARGIN (ps, slow corner) from LVT or RVT to the SLVT cell of the
# same function and size. An SLVT cell has the same outline and pins as its
# LVT and RVT twins, so no cell moves, no net changes and no wire is routed
# again: every net keeps its extracted parasitics, and the repair's view is
# the routed block's. The ECO passes that resized or added cells judged
# their changed nets by placement estimates, and the route gave the long
# band nets 1.3 to 1.7 times the estimate (r22ie, r22if).
#
# A swap is undone where the hold slack at any pin of the cell falls under
# ECO_HOLD_MARGIN (ps) at any loaded corner; slew and capacitance limits
# are reported after the swaps. ECO_VT_ENDPOINTS gives some endpoints a
# margin of their own. Writes 6_1_fill.odb and 6_1_fill.sdc for the flow's
# final report and GDS, and the swaps to REPORTS_DIR/6_0_eco_vt.csv.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}

set margin      [expr {[env_var_exists_and_non_empty ECO_VT_MARGIN] ? $::env(ECO_VT_MARGIN) : 10.0}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 4.0}]
set max_paths   [expr {[env_var_exists_and_non_empty ECO_VT_PATHS] ? $::env(ECO_VT_PATHS) : 2000}]
set max_rounds  [expr {[env_var_exists_and_non_empty ECO_VT_ROUNDS] ? $::env(ECO_VT_ROUNDS) : 4}]

set db    [ord::get_db]
set block [ord::get_db_block]

proc vt_slack_line {label} {
    set line "ECO VT $label:"
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        append line [format " %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f);" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts $line
}

# The SLVT twin of a logic cell's master, or "" where there is none or it
# differs in size or pins
proc vt_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavor]} {
        return ""
    }
    foreach word {DFF SDF DHL DLL ICG TIE DECAP FILL TAP} {
        if {[string first $word $base] >= 0} {
            return ""
        }
    }
    set twin [$::db findMaster "${base}_ASAP7_75t_SL"]
    if {$twin eq "NULL"} {
        return ""
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    set pins {}
    foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
    set twin_pins {}
    foreach mterm [$twin getMTerms] { lappend twin_pins [$mterm getName] }
    if {[lsort $pins] ne [lsort $twin_pins]} {
        return ""
    }
    return $twin
}

# The worst hold slack (ps) over an instance's pins at every loaded corner
proc vt_hold {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ECO_VT_ENDPOINTS holds pairs of a pin pattern and a margin (ps) for
# endpoints that need more than ECO_VT_MARGIN in this view: a path into a
# tile that flat timing finds later than the tile's Liberty view does
set groups [list [list "" $margin]]
if {[env_var_exists_and_non_empty ECO_VT_ENDPOINTS]} {
    foreach {pattern endpoint_margin} $::env(ECO_VT_ENDPOINTS) {
        if {[llength [get_pins -quiet $pattern]] == 0} {
            error "eco_vt.tcl: ECO_VT_ENDPOINTS pattern $pattern matches no pin"
        }
        lappend groups [list $pattern $endpoint_margin]
    }
}

# The paths of one group under its margin, worst first
proc vt_paths {pattern group_margin} {
    if {$pattern eq ""} {
        return [find_timing_paths -path_delay max -sort_by_slack \
            -group_path_count $::max_paths -endpoint_path_count 1 -slack_max $group_margin]
    }
    return [find_timing_paths -path_delay max -sort_by_slack -to [get_pins $pattern] \
        -group_path_count $::max_paths -endpoint_path_count 1 -slack_max $group_margin]
}

proc vt_group_line {} {
    foreach group $::groups {
        lassign $group pattern group_margin
        if {$pattern eq ""} continue
        set paths [vt_paths $pattern 1e6]
        set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
        puts [format "ECO VT endpoints %s: worst setup %s ps (margin %s ps)" $pattern $worst $group_margin]
    }
}

set report [open $::env(REPORTS_DIR)/6_0_eco_vt.csv w]
puts $report "round,instance,from,to,kept,hold_after_ps"

vt_slack_line "before"
vt_group_line
set swapped 0
set undone 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    # Cells on the paths under their group's margin, in the order of the
    # paths, worst first, each with the largest margin of its paths
    set candidates {}
    set cell_margin [dict create]
    set count 0
    foreach group $groups {
        lassign $group pattern group_margin
        set paths [vt_paths $pattern $group_margin]
        incr count [llength $paths]
        foreach path $paths {
            foreach pin [[$path path] pins] {
                set name [get_full_name [get_cells -quiet -of_objects $pin]]
                if {$name eq ""} continue
                if {![dict exists $cell_margin $name]} {
                    lappend candidates $name
                    dict set cell_margin $name $group_margin
                } elseif {[dict get $cell_margin $name] < $group_margin} {
                    dict set cell_margin $name $group_margin
                }
            }
        }
    }
    puts "ECO VT round $round: $count endpoints under their margin"
    if {$count == 0} {
        break
    }
    set changes 0
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set twin [vt_twin $master]
        if {$twin eq ""} continue
        # A cell off every path under its margin by now is left as it is
        set slack_now 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $slack_now} {
                set slack_now $slack
            }
        }
        if {$slack_now >= [dict get $cell_margin $name]} continue
        replace_cell [get_cells $name] [lindex [get_lib_cells */[$twin getName]] 0]
        set hold [vt_hold $inst]
        if {$hold < $hold_margin} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
            incr undone
            puts $report [format "%d,%s,%s,%s,0,%.1f" $round $name [$master getName] [$twin getName] $hold]
            continue
        }
        incr swapped
        incr changes
        puts $report [format "%d,%s,%s,%s,1,%.1f" $round $name [$master getName] [$twin getName] $hold]
    }
    vt_slack_line "after round $round ($changes swaps)"
    vt_group_line
    if {$changes == 0} {
        break
    }
}
close $report
puts "ECO VT: $swapped cells swapped to SLVT, $undone swaps undone for hold"
vt_slack_line "after"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -digits 1 -fields {cap slew} -format full_clock_expanded
report_checks -path_delay min -digits 1 -fields {cap slew} -format full_clock_expanded

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

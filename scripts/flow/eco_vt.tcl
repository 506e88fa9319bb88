# ============================================================================
# eco_vt.tcl : setup and hold repair on a routed level by threshold swaps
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
# are reported after the swaps.
#
# Then the hold paths under ECO_VT_HOLD_TARGET (ps, any loaded corner) get
# the opposite swap: logic cells of their data paths go to the next slower
# twin of the same outline and pins (SLVT to LVT, LVT to RVT), one step a
# round, and a swap is undone where the setup slack at the cell's output
# falls under the largest setup margin of any group. The ECO's hold repair
# adds buffers judged by placement estimates: in make signoff's third ECO
# pass (2026-12-27) it left scan_in[9] into tile 9 at -5.6 ps at FF in the
# routed extraction while its own view read the path as met.
#
# Only the data part of a path, from its startpoint on, is swapped: the
# launch clock's buffers serve other paths too. ECO_VT_ENDPOINTS gives
# some endpoints a margin of their own. Writes 6_1_fill.odb and
# 6_1_fill.sdc for the flow's final report and GDS, and the swaps to
# REPORTS_DIR/6_0_eco_vt.csv.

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
set hold_target [expr {[env_var_exists_and_non_empty ECO_VT_HOLD_TARGET] ? $::env(ECO_VT_HOLD_TARGET) : 4.0}]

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

# The next slower twin of a logic cell's master (SLVT to LVT, LVT to RVT),
# or "" where there is none or it differs in size or pins
proc vt_slower {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavor]} {
        return ""
    }
    foreach word {DFF SDF DHL DLL ICG TIE DECAP FILL TAP} {
        if {[string first $word $base] >= 0} {
            return ""
        }
    }
    set next [expr {$flavor eq "SL" ? "L" : "R"}]
    set twin [$::db findMaster "${base}_ASAP7_75t_${next}"]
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

# The worst setup slack (ps) at an instance's outputs
proc vt_setup {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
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

# The cells of a path's data part. A path's pins run from its endpoint
# back to the clock's source; the startpoint (a register's output or an
# input port) ends the data part, and the launch clock's buffers behind it
# are left alone, as they clock other paths too.
proc vt_data_cells {path} {
    set start [get_full_name [get_property $path startpoint]]
    set names {}
    foreach pin [[$path path] pins] {
        set name [get_full_name [get_cells -quiet -of_objects $pin]]
        if {$name ne ""} {
            lappend names $name
        }
        if {[get_full_name $pin] eq $start} {
            return $names
        }
    }
    error "eco_vt.tcl: startpoint $start is not on its own path"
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
puts $report "step,round,instance,from,to,kept,other_slack_ps"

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
            foreach name [vt_data_cells $path] {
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
            puts $report [format "setup,%d,%s,%s,%s,0,%.1f" $round $name [$master getName] [$twin getName] $hold]
            continue
        }
        incr swapped
        incr changes
        puts $report [format "setup,%d,%s,%s,%s,1,%.1f" $round $name [$master getName] [$twin getName] $hold]
    }
    vt_slack_line "after round $round ($changes swaps)"
    vt_group_line
    if {$changes == 0} {
        break
    }
}
puts "ECO VT: $swapped cells swapped to SLVT, $undone swaps undone for hold"

# Hold: data-path cells of the paths under the hold target to their next
# slower twin, while the setup slack at the cell stays above every margin
set setup_floor $margin
foreach group $groups {
    set setup_floor [expr {max($setup_floor, [lindex $group 1])}]
}
set slowed 0
set kept_fast 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -sort_by_slack \
        -group_path_count $max_paths -endpoint_path_count 1 -slack_max $hold_target]
    puts "ECO VT hold round $round: [llength $paths] endpoints under $hold_target ps"
    if {[llength $paths] == 0} {
        break
    }
    # Names first: a swap invalidates the paths found before it
    set candidates {}
    set cell_endpoint [dict create]
    foreach path $paths {
        set endpoint [get_full_name [$path pin]]
        foreach name [vt_data_cells $path] {
            if {[dict exists $cell_endpoint $name]} continue
            dict set cell_endpoint $name $endpoint
            lappend candidates $name
        }
    }
    set changes 0
    foreach name $candidates {
        set endpoint [dict get $cell_endpoint $name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set twin [vt_slower $master]
        if {$twin eq ""} continue
        # A cell whose paths meet the target by now is left as it is
        if {[vt_hold $inst] >= $hold_target} continue
        replace_cell [get_cells $name] [lindex [get_lib_cells */[$twin getName]] 0]
        set setup [vt_setup $inst]
        if {$setup < $setup_floor} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
            incr kept_fast
            puts $report [format "hold,%d,%s,%s,%s,0,%.1f" $round $name [$master getName] [$twin getName] $setup]
            continue
        }
        incr slowed
        incr changes
        puts $report [format "hold,%d,%s,%s,%s,1,%.1f" $round $name [$master getName] [$twin getName] $setup]
        puts "ECO VT hold: $name [$master getName] -> [$twin getName] for $endpoint, setup there [format %.1f $setup] ps"
    }
    vt_slack_line "after hold round $round ($changes swaps)"
    if {$changes == 0} {
        break
    }
}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20 \
                  -endpoint_path_count 1 -slack_max $hold_target] {
    puts [format "ECO VT hold left: %s %.1f ps" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
close $report
puts "ECO VT: $slowed cells swapped to a slower twin for hold, $kept_fast such swaps undone for setup"
vt_slack_line "after"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -digits 1 -fields {cap slew} -format full_clock_expanded
report_checks -path_delay min -digits 1 -fields {cap slew} -format full_clock_expanded

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

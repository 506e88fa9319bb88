# ============================================================================
# eco.tcl : repair on a routed level, then routing again
# ============================================================================

# Reads the routed database and its extracted parasitics (copied into the
# results as 6_0_eco.*), repairs what ECO_STEPS names (design: slew and
# capacitance; setup; hold), places only the new and resized cells, reroutes
# the nets whose pins changed and writes 6_1_fill.odb for the flow's final
# report and GDS. The tile runs it with design alone, the block with all
# three.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}

set block [ord::get_db_block]

proc slack_line {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts [format "ECO %s: setup slow %.1f ps (TNS %.1f ps), hold slow %.1f ps, hold fast %.1f ps (TNS %.1f ps)" \
        $label \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}
slack_line "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells as they stand before repair, by master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Layers and capacities as at global route
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}

remove_fillers
global_route -start_incremental

set eco_steps [expr {[env_var_exists_and_non_empty ECO_STEPS] ? $::env(ECO_STEPS) : "design setup hold"}]
foreach step $eco_steps {
    if {$step ni {design setup hold}} {
        error "eco.tcl: unknown step $step in ECO_STEPS"
    }
}
puts "ECO steps: $eco_steps"
if {"design" in $eco_steps} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
}
if {"setup" in $eco_steps} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -verbose
}
if {"hold" in $eco_steps} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT) -verbose
}

# Only new and resized cells move in legalisation
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net at a new or resized cell are routed again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets to route"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin that the new cells left without
# an access point, on a net that was not touched (the tile's ECO of run 12,
# at the SE pin of a context register). That net's wires are then destroyed
# as well and the route runs again, a few times at most. The pin's name is
# read from this session's log, which the flow writes as it goes.
set log_file $::env(LOG_DIR)/6_0_eco.log
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1} message]} {
        break
    }
    if {$attempt >= 6 || ![string match *DRT-1231* $message]} {
        error "eco.tcl: detailed route failed: $message"
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
        error "eco.tcl: DRT-1231 without a pin name in $log_file"
    }
    set pin [lindex $pins end]
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        regsub -all {\\} $inst_name {} inst_name
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
        error "eco.tcl: no pin $pin in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco.tcl: no net at $pin"
    }
    set pin_name $pin
    puts "ECO: route attempt $attempt stopped at $pin_name; wires of [$net getName] destroyed"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

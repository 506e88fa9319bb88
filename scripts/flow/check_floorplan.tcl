# ============================================================================
# check_floorplan.tcl : hold a placed database to the floorplan rules
# ============================================================================

# Run through ORFS ('make run RUN_SCRIPT=...'), so that the flow settings of
# the design are in the environment. CHECK_ODB names another database. A
# design already loaded, as in scripts/checks/floorplan_early.tcl, is judged
# as it stands. CHECK_STAGE=floorplan judges a block built by the floorplan
# scripts alone, which has no scan cells, chains or placed cells yet, so the
# rules on those are reported as not judged.

set failures 0

set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed floorplan}} {
    error "check_floorplan.tcl: CHECK_STAGE is $stage, not placed or floorplan"
}

proc check {name passed detail} {
    if {$passed} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failures
    }
}

proc not_judged {name reason} {
    puts "NOT JUDGED  $name: $reason"
}

proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    return $boxes
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

set database "$::env(RESULTS_DIR)/3_place.odb"
if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
}
if {[ord::get_db_block] eq "NULL"} {
    read_db $database
}

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set design [$block getName]
set die    [$block getDieArea]
set core   [$block getCoreArea]

check design [expr {$design eq $::env(DESIGN_NAME)}] "$database holds $design"

# Cells with a function, as opposed to taps and macros
proc is_standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"}]
}

# ============================================================================
# Routing layers
# ============================================================================

# The top signal layer of the specification's limits
set limits_file "signoff/$design.limits.toml"
set limits [open $limits_file]
set top_layer ""
regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
close $limits

check routing_layer_setting [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $top_layer"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check routing_layer_database [expr {[$block getMaxRoutingLayer] == $top_level}] \
    "the database routes up to level [$block getMaxRoutingLayer], limit $top_layer (level $top_level)"

set high_pins {}
set unplaced  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [pin_boxes $bterm]
    if {![llength $boxes]} {
        lappend unplaced [$bterm getName]
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend high_pins [$bterm getName]
        }
    }
}
check pin_layers [expr {![llength $high_pins] && ![llength $unplaced]}] \
    "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4], [llength $unplaced] without a shape [lrange $unplaced 0 4]"

# ============================================================================
# Scan chains
# ============================================================================

# The flow swaps in scan flip-flops after the floorplan and stitches the
# chains after global placement
if {$stage eq "floorplan"} {
    foreach name {scan_cells scan_chains scan_coverage scan_enable} {
        not_judged $name "no scan flip-flops or chains before the scan swap and placement"
    }
} else {

    # Repair may put buffers or inverter pairs into a chain or the enable tree
    proc is_repeater {inst} {
        return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
    }

    # The scan terminals that a net reaches through repeaters: SI pins, scan
    # output ports, and scan inputs of hardened blocks
    proc scan_loads {net} {
        set found {}
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found {*}[scan_loads [$output getNet]]
                    }
                }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            }
        }
        return $found
    }

    # The input port that drives a net through repeaters, or NULL
    proc driving_port {net} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        return [driving_port [$input getNet]]
                    }
                }
            }
        }
        return NULL
    }

    set scan_flops 0
    set plain_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan_flops
        } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
            lappend plain_flops [$inst getName]
        }
    }

    # Plain flip-flops are allowed only where the flow excludes them from scan
    set exclude {}
    if {[info exists ::env(SCAN_EXCLUDE)]} {
        set exclude $::env(SCAN_EXCLUDE)
    }
    set unexpected {}
    foreach name $plain_flops {
        set listed 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed} {
            lappend unexpected $name
        }
    }
    check scan_cells [expr {$scan_flops > 0 && ![llength $unexpected]}] \
        "$scan_flops scan flip-flops, [llength $unexpected] plain ones outside SCAN_EXCLUDE [lrange $unexpected 0 4]"

    # Each chain from scan_in[i] to scan_out[i], through the flip-flops and the
    # chains of any hardened block
    set chained 0
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set head [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set ending "no port scan_in\[$chain\]"
        set net [expr {$head eq "NULL" ? "NULL" : [$head getNet]}]
        while {$net ne "NULL"} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set ending "[$net getName] reaches [llength $loads] scan inputs"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set ending "ends at [$object getName]"
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    set ending "$ending, not at scan_out\[$chain\]"
                }
                break
            } elseif {$kind eq "flop"} {
                incr length
                set net [[$object findITerm QN] getNet]
            } else {
                # Leave a hardened block by the scan output of the same chain
                set inst [$object getInst]
                set pin  [regsub {scan_in} [[$object getMTerm] getName] scan_out]
                set net  [[$inst findITerm $pin] getNet]
                set ending "[$inst getName]/$pin is open"
            }
        }
        set complete [expr {$ending eq "ends at scan_out\[$chain\]"}]
        check scan_chain_$chain [expr {$complete && $length > 0}] "$length flip-flops, $ending"
        incr chained $length
    }
    check scan_coverage [expr {$chained == $scan_flops}] \
        "$chained of $scan_flops scan flip-flops lie on a chain"

    set enable_open {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net  [[$inst findITerm SE] getNet]
        set port [expr {$net eq "NULL" ? "NULL" : [driving_port $net]}]
        if {$port eq "NULL" || [$port getName] ne "scan_en"} {
            lappend enable_open [$inst getName]
        }
    }
    check scan_enable [expr {![llength $enable_open]}] \
        "[llength $enable_open] scan flip-flops without scan_en [lrange $enable_open 0 2]"
}

# ============================================================================
# Tile: utilization, keep-outs and pins
# ============================================================================

if {$design eq "kf_tile"} {

    # Utilization
    # The clock tree and hold repair still add a few points after placement,
    # so the placed tile sits at most 8 points below the target and 2 above.
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set target      [expr {100.0 * $::env(TILE_UTILIZATION)}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    check utilization [expr {$utilization >= $target - 8 && $utilization <= $target + 2}] \
        [format "%.1f%% of the core, target %.0f%% routed" $utilization $target]

    # Keep-outs
    # East and west margins add to the 10 um channel between tiles (12 um at
    # most); the south margin leaves the pins room to fan out.
    set west  [microns [expr {[$core xMin] - [$die xMin]}]]
    set east  [microns [expr {[$die xMax] - [$core xMax]}]]
    set south [microns [expr {[$core yMin] - [$die yMin]}]]
    check keepout_sides [expr {$west <= 1.0 && $east <= 1.0}] \
        [format "west %.3f um, east %.3f um" $west $east]
    check keepout_pin_edge [expr {$south >= 2.0}] [format "south %.3f um" $south]

    set outside {}
    foreach inst [$block getInsts] {
        if {![is_standard_cell $inst]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    check keepout_cells [expr {![llength $outside]}] \
        "[llength $outside] cells outside the core [lrange $outside 0 4]"

    # Signal pins on M5 along the south edge, clock in the middle
    set misplaced {}
    set pin_x [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        set box [lindex $boxes 0]
        if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne "M5" ||
            [$box yMin] != [$die yMin]} {
            lappend misplaced [$bterm getName]
            continue
        }
        dict set pin_x [$bterm getName] [list [$box xMin] [$box xMax]]
    }
    check pin_edge [expr {![llength $misplaced]}] \
        "[dict size $pin_x] pins on M5 at the south edge, [llength $misplaced] elsewhere [lrange $misplaced 0 4]"

    set clock_x [expr {[dict exists $pin_x clk] ? [microns [tcl::mathop::+ {*}[dict get $pin_x clk]]] / 2 : -1}]
    set middle  [expr {[microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
    check pin_clock [expr {abs($clock_x - $middle) <= 1.0}] \
        [format "clk at x = %.3f um, edge middle %.3f um" $clock_x $middle]

    # Results and responses west of the clock, loads and requests east of it
    set west_groups {refit_* response_*}
    set east_groups {load_* request_* release_*}
    set misordered {}
    dict for {name span} $pin_x {
        set x [microns [lindex $span 0]]
        foreach pattern $west_groups {
            if {[string match $pattern $name] && $x > $clock_x} {
                lappend misordered $name
            }
        }
        foreach pattern $east_groups {
            if {[string match $pattern $name] && $x < $clock_x} {
                lappend misordered $name
            }
        }
    }
    check pin_order [expr {![llength $misordered]}] \
        "[llength $misordered] pins on the wrong side of clk [lrange $misordered 0 4]"

    # No pin under an M5 strap, so every pin can leave the edge on M5
    set strap_spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M5" && [$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} {
                    lappend strap_spans [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    set covered {}
    dict for {name span} $pin_x {
        lassign $span low high
        foreach strap $strap_spans {
            lassign $strap strap_low strap_high
            if {$low < $strap_high && $high > $strap_low} {
                lappend covered $name
            }
        }
    }
    check pin_straps [expr {[llength $strap_spans] > 0 && ![llength $covered]}] \
        "[llength $strap_spans] M5 straps, [llength $covered] pins under one [lrange $covered 0 4]"

    # Supply pins are the M6 straps
    foreach supply {VDD VSS} {
        set bterm  [$block findBTerm $supply]
        set layers {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set layers [lsort -unique $layers]
        check supply_pins_$supply [expr {$layers eq "M6"}] "$supply pins on {$layers}"
    }
}

# ============================================================================
# Top: pin sides and macro orientation
# ============================================================================

# Ports of the groups whose shapes do not all lie on one die edge, where
# bound names the edge's box bound (xMin or xMax)
proc off_edge {patterns bound} {
    set block [ord::get_db_block]
    set edge  [[$block getDieArea] $bound]
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set member 1
            }
        }
        if {!$member} {
            continue
        }
        incr count
        set boxes [pin_boxes $bterm]
        set on_edge [llength $boxes]
        foreach box $boxes {
            if {[$box $bound] != $edge} {
                set on_edge 0
            }
        }
        if {!$on_edge} {
            lappend wrong [$bterm getName]
        }
    }
    return [list $count $wrong]
}

if {$design eq "kf_refit"} {

    # Candidates and stubs enter on the west edge, results leave on the east
    lassign [off_edge {candidate_* stub_*} xMin] count wrong
    check pin_west [expr {$count > 0 && ![llength $wrong]}] \
        "$count candidate and stub pins, [llength $wrong] off the west edge [lrange $wrong 0 4]"
    lassign [off_edge {result_*} xMax] count wrong
    check pin_east [expr {$count > 0 && ![llength $wrong]}] \
        "$count result pins, [llength $wrong] off the east edge [lrange $wrong 0 4]"

    # The clock enters at the southwest corner, on the south or the west edge
    # no farther from the corner than the width of the west edge strip
    # (top_plan(edge_x), 10 um), which carries the trunk up to the band.
    source [file join [file dirname [info script]] top_geometry.tcl]
    set reach  $::top_plan(edge_x)
    set clock  [$block findBTerm clk]
    set boxes  [expr {$clock eq "NULL" ? {} : [pin_boxes $clock]}]
    set corner 0
    set place  "clk has [llength $boxes] shapes"
    if {[llength $boxes] == 1} {
        set box [lindex $boxes 0]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
        set south [expr {[$box yMin] == [$die yMin] && $x <= $reach}]
        set west  [expr {[$box xMin] == [$die xMin] && $y <= $reach}]
        set corner [expr {$south || $west}]
        set place [format "clk on %s at %.3f um east and %.3f um north of the southwest corner" \
            [[$box getTechLayer] getName] $x $y]
    }
    check pin_clock_corner $corner "$place, on the south or west edge within $reach um allowed"

    # Tiles face the band with their pin edge: the north row (u_tile_00 to
    # u_tile_07) stands upright and the south row (u_tile_08 to u_tile_15) is
    # mirrored about the x axis, each row numbered west to east.
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "kf_tile"} {
            lappend tiles $inst
        }
    }
    check tile_count [expr {[llength $tiles] == 16}] "[llength $tiles] kf_tile instances"

    set wrong {}
    foreach inst $tiles {
        if {![regexp {u_tile_([0-9]+)$} [$inst getName] -> number]} {
            lappend wrong [$inst getName]
            continue
        }
        set expected [expr {[scan $number %d] < 8 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected || ![$inst isFixed]} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    check tile_orientation [expr {[llength $tiles] && ![llength $wrong]}] \
        "[llength $wrong] tiles not fixed in their row's orientation [lrange $wrong 0 3]"

    set rows {}
    foreach inst $tiles {
        regexp {u_tile_([0-9]+)$} [$inst getName] -> number
        set number [scan $number %d]
        dict lappend rows [expr {$number / 8}] [list $number [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
    set row_faults {}
    dict for {row members} $rows {
        set by_number [lsort -integer -index 0 $members]
        if {[lsort -integer -index 1 $members] ne $by_number} {
            lappend row_faults "row $row not numbered west to east"
        }
        if {[llength [lsort -unique [lmap member $members {lindex $member 2}]]] != 1} {
            lappend row_faults "row $row not aligned"
        }
    }
    if {[dict exists $rows 0] && [dict exists $rows 1] &&
        [lindex [dict get $rows 0] 0 2] <= [lindex [dict get $rows 1] 0 2]} {
        lappend row_faults "u_tile_00 to u_tile_07 are not the north row"
    }
    check tile_rows [expr {[dict size $rows] == 2 && ![llength $row_faults]}] \
        "[dict size $rows] rows $row_faults"

    # Stub banks stand in mirrored pairs, west one flipped (MY, pins east) and
    # east one upright (R0, pins west), so their pins face a shared channel.
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            lappend banks [list [[$inst getBBox] xMin] $inst]
        }
    }
    set banks [lsort -integer -index 0 $banks]
    set wrong {}
    foreach {west east} $banks {
        set west_inst [lindex $west 1]
        set east_inst [lindex $east 1]
        if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
            lappend wrong "[$west_inst getName] [$west_inst getOrient] [$east_inst getName] [$east_inst getOrient]"
        }
    }
    check bank_orientation [expr {[llength $banks] == 8 && ![llength $wrong]}] \
        "[llength $banks] banks, [llength $wrong] pairs not facing [lrange $wrong 0 1]"

    # Macros keep their halo free of standard cells
    if {$stage eq "floorplan"} {
        not_judged keepout_macros "no standard cell is placed before global placement"
    } else {
        lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
        set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
        set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
        set crowded {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $halo_x}]
            set y0 [expr {[$box yMin] - $halo_y}]
            set x1 [expr {[$box xMax] + $halo_x}]
            set y1 [expr {[$box yMax] + $halo_y}]
            foreach cell [$block getInsts] {
                if {![is_standard_cell $cell]} {
                    continue
                }
                set cell_box [$cell getBBox]
                if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 &&
                    [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
                    lappend crowded "[$cell getName] at [$inst getName]"
                    break
                }
            }
        }
        check keepout_macros [expr {![llength $crowded]}] \
            "[llength $crowded] macros with cells in their halo [lrange $crowded 0 2]"
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: every check passed"

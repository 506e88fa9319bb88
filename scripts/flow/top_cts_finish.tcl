# ============================================================================
# top_cts_finish.tcl : clock balance, SRAM clocks, then repair
# ============================================================================

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The branch that arrives early gets delay buffers at its root, first until
# the gated and the ungated registers, then until the top's registers and
# the tiles' registers see the same mean clock.
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] top_geometry.tcl]

proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# A register is gated when its clock passes a clock gate. Buffers and
# inverter pairs alone lead from an ungated leaf to the port.
proc ungated_leaf {net clock_net} {
    set inversions 0
    while {$net ne $clock_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            incr inversions
        } else {
            return 0
        }
    }
    return [expr {$inversions % 2 == 0}]
}

set ungated_pins {}
set gated_pins   {}
set leaf_state   [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_state $net]} {
        dict set leaf_state $net [ungated_leaf $net $clock_net]
    }
    if {[dict get $leaf_state $net]} {
        lappend ungated_pins [get_pins "[$inst getName]/CLK"]
    } else {
        lappend gated_pins [get_pins "[$inst getName]/CLK"]
    }
}
set tile_pins {}
foreach entry [top_tiles] {
    lappend tile_pins [get_pins "[[lindex $entry 1] getName]/clk"]
}

# Mean clock arrival at the slow corner, in ps
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# One delay buffer ahead of the roots, which share their input net
proc delay_roots {roots name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set input [[[lindex $roots 0] findITerm A] getNet]
    lassign [[lindex $roots 0] getLocation] x y
    set output [clock_buffer $name [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $input]
    foreach root $roots {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $output
    }
    estimate_parasitics -placement
}

# The tile view's insertion delay from clk to its registers (max, rise)
set view [open [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_insertion]} {
    error "top_cts_finish.tcl: no max_clock_tree_path in [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]"
}

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_root [$block findInst clock_registers]
set gate_root     [$block findInst clock_gates]
set top_root      [$block findInst clock_top]
set tile_roots    [list [$block findInst clock_north] [$block findInst clock_south]]

# ----------------------------------------------------------------------------
# Leaf split
# ----------------------------------------------------------------------------

# The builder's leaves reached 154 um across although its cluster diameter
# was 30 um (run 10 trial): the far register of such a leaf took 27 ps of
# wire at the fast corner and missed hold on its scan input. A leaf whose
# registers span more than SPLIT_SPAN (width plus height) is cut in two
# along its longer side until each part fits, and every part gets a buffer
# of its own at its centre, fed from the leaf. Fed from the leaf driver's
# input instead (run 10), the parts hung 27 to 39 loads on the level-3 nets,
# whose routed slew reached 282 ps.
set split_span [expr {40.0 * $dbu}]

proc split_sinks {sinks span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] < 2 || $width + $height <= $span} {
        return [list $sinks]
    }
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_sinks [lrange $sorted $half end] $span]]
}

set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set split_count  0
set split_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set sinks  {}
    set plain  1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        } else {
            set plain 0
        }
    }
    if {$driver eq "NULL" || !$plain || [llength $sinks] < 2} {
        continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $driver_master] && ![string match ICG* $driver_master]} {
        continue
    }
    set groups [split_sinks $sinks $split_span]
    if {[llength $groups] < 2} {
        continue
    }
    incr split_leaves
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set count [llength $group]
        set name  clock_split_$split_count
        set inst  [odb::dbInst_create $block $split_master $name]
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$inst findITerm Y] connect $output
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr split_count
    }
}
puts "Leaf split: $split_leaves leaves, $split_count buffers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The tree builder balances each of its roots alone, so the leaves of the
# register tree and of the gated trees reached their registers between 553
# and 666 ps at the slow corner (run 09), 113 ps of skew inside the top
# alone. Every leaf net whose registers' mean arrival lies more than
# LEAF_TOLERANCE below the target, the 90th percentile of the leaf means,
# gets delay buffers ahead of its driver's clock input. This serves skew,
# not hold: the scan paths still took 14,199 hold buffers (run 10), since a
# direct QN-to-SI path at the fast corner misses the 10 ps uncertainty and
# 10 ps margin as soon as its capture clock comes a little later.
set leaf_tolerance 8.0
set leaf_master    [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc leaf_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {[string match BUF* $master]} {
            return [$inst findITerm A]
        }
    }
    return NULL
}

proc delay_input {iterm name master} {
    set block [ord::get_db_block]
    lassign [[$iterm getInst] getLocation] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
}

set leaf_pins [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend leaf_pins [[$inst findITerm CLK] getNet] [get_pins "[$inst getName]/CLK"]
    }
}

set leaf_target ""
set leaf_step   15.0
set leaf_count  0
set last_means  [dict create]
set last_added  [dict create]
for {set round 0} {$round < 10} {incr round} {
    set means [dict create]
    dict for {net pins} $leaf_pins {
        dict set means $net [mean_arrival $pins]
    }
    # The delay of one buffer, as the last round measured it
    set moved 0.0
    set added 0
    dict for {net count} $last_added {
        set moved [expr {$moved + [dict get $means $net] - [dict get $last_means $net]}]
        incr added $count
    }
    if {$added > 0} {
        set leaf_step [expr {min(40.0, max(5.0, $moved / $added))}]
    }
    set sorted [lsort -real [dict values $means]]
    if {$leaf_target eq ""} {
        set leaf_target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
    }
    set early [dict create]
    dict for {net mean} $means {
        set deficit [expr {$leaf_target - $mean}]
        if {$deficit > $leaf_tolerance} {
            dict set early $net $deficit
        }
    }
    puts [format "Leaf balance: round %d, %d leaves from %.1f to %.1f ps, target %.1f ps, %d early, %.1f ps a buffer" \
        $round [dict size $means] [lindex $sorted 0] [lindex $sorted end] $leaf_target \
        [dict size $early] $leaf_step]
    if {[dict size $early] == 0} {
        break
    }
    set last_means $means
    set last_added [dict create]
    dict for {net deficit} $early {
        set input [leaf_input $net]
        if {$input eq "NULL"} {
            continue
        }
        set count [expr {max(1, int(0.7 * $deficit / $leaf_step))}]
        for {set i 0} {$i < $count} {incr i} {
            delay_input $input clock_leaf_delay_$leaf_count $leaf_master
            incr leaf_count
        }
        dict set last_added $net $count
    }
    estimate_parasitics -placement
}
puts "Leaf balance: $leaf_count delay buffers"

# Gated registers against ungated ones
set delay_count 0
while {$delay_count < 40} {
    set ungated [mean_arrival $ungated_pins]
    set gated   [mean_arrival $gated_pins]
    puts [format "Clock balance: ungated registers %.1f ps, gated registers %.1f ps" $ungated $gated]
    if {abs($gated - $ungated) < 10.0} {
        break
    }
    if {$gated > $ungated} {
        delay_roots [list $register_root] clock_register_delay_$delay_count
    } else {
        delay_roots [list $gate_root] clock_gate_delay_$delay_count
    }
    incr delay_count
}

# The top's registers against the tiles' registers. A delay ahead of the two
# tile roots, which drive the H-tree, adds about 55 ps, so a gap smaller
# than that can grow: run 16's first tree went from 13 ps (top later) to
# 55 ps (tiles later), and two delays at the top then made every register
# 40 ps later than it needed to be. A delay that leaves a larger gap than
# before is taken out again, and the balance stops.
proc undo_delay {name roots} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach root $roots {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

while {$delay_count < 80} {
    set top  [mean_arrival [concat $ungated_pins $gated_pins]]
    set tile [expr {[mean_arrival $tile_pins] + $tile_insertion}]
    puts [format "Clock balance: top registers %.1f ps, tile registers %.1f ps" $top $tile]
    set gap [expr {abs($tile - $top)}]
    if {$gap < 10.0} {
        break
    }
    if {$tile > $top} {
        set name  clock_top_delay_$delay_count
        set roots [list $top_root]
    } else {
        set name  clock_tile_delay_$delay_count
        set roots $tile_roots
    }
    delay_roots $roots $name
    set top_after  [mean_arrival [concat $ungated_pins $gated_pins]]
    set tile_after [expr {[mean_arrival $tile_pins] + $tile_insertion}]
    if {abs($tile_after - $top_after) >= $gap} {
        undo_delay $name $roots
        puts [format "Clock balance: %s would leave %.1f ps against %.1f ps, taken out" \
            $name [expr {abs($tile_after - $top_after)}] $gap]
        break
    }
    incr delay_count
}
puts "Clock balance: $delay_count delay buffers"

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM is clocked a little ahead of the registers that drive its
# inputs, since it needs 50 ps of hold at every corner. Its input pins are
# traced back through up to three levels of logic to their registers. The
# ungated leaf that clocks most of them gives the feed: its driver's input
# ahead of any leaf delay buffers. The SRAM gets two buffers of its own on
# that feed: one at the feed's driver, which drives the wire to the SRAM,
# and one beside its clock pin. The first gets delay buffers at its input
# until the SRAM's clock arrives SRAM_LEAD before the registers' mean at the
# slow corner. Run 11 had only the buffer at the pin, so the delay buffers
# stood there too and the feed's driver carried the long wire (536.5 ps of
# slew at the first delay buffer, the worst of the block's slew misses).
#
# The nearest ungated leaf clocked one SRAM 87 ps after its write-data
# registers at the fast corner (run 10 trial), and a buffer fed after the
# leaf's delay buffers 160 ps after them at the slow corner.
set sram_lead 30.0

proc input_registers {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set inst [$other getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend found {*}[input_registers $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# The net ahead of a leaf's driver and of the delay buffers before it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc undelayed_feed {leaf} {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        return NULL
    }
    set net [[$driver findITerm A] getNet]
    while 1 {
        set upstream [net_driver $net]
        if {$upstream eq "NULL" || ![string match clock_leaf_delay_* [$upstream getName]]} {
            return $net
        }
        set net [[$upstream findITerm A] getNet]
    }
}

set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_count  0
set sram_delays 0
foreach iterm $::top_sram_clock_pins {
    set sram  [$iterm getInst]
    set registers {}
    foreach input [$sram getITerms] {
        if {[$input isInputSignal] && $input ne $iterm} {
            lappend registers {*}[input_registers $input 3]
        }
    }
    set registers [lsort -unique $registers]
    set votes [dict create]
    set clock_pins {}
    foreach register $registers {
        set leaf [[$register findITerm CLK] getNet]
        lappend clock_pins [get_pins "[$register getName]/CLK"]
        if {$leaf ne "NULL" && [ungated_leaf $leaf $clock_net]} {
            dict incr votes $leaf
        }
    }
    if {[dict size $votes] == 0} {
        error "top_cts_finish.tcl: no ungated register drives [$sram getName]"
    }
    set best_net   NULL
    set best_votes 0
    dict for {leaf count} $votes {
        if {$count > $best_votes} {
            set best_net   $leaf
            set best_votes $count
        }
    }
    set feed [undelayed_feed $best_net]
    if {$feed eq "NULL"} {
        error "top_cts_finish.tcl: leaf [$best_net getName] has no buffer driver"
    }
    set source_driver [net_driver $feed]
    if {$source_driver eq "NULL"} {
        error "top_cts_finish.tcl: feed [$feed getName] has no driver"
    }
    lassign [$source_driver getLocation] source_x source_y
    set source_name clock_sram_source_$sram_count
    set source [odb::dbInst_create $block $sram_master $source_name]
    $source setLocation $source_x $source_y
    $source setPlacementStatus PLACED
    [$source findITerm A] connect $feed
    set wire [odb::dbNet_create $block "${source_name}_net"]
    $wire setSigType CLOCK
    [$source findITerm Y] connect $wire

    lassign [centre $iterm] pin_x pin_y
    set name clock_sram_$sram_count
    set inst [odb::dbInst_create $block $sram_master $name]
    $inst setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $wire
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $iterm connect $output
    incr sram_count
    estimate_parasitics -placement

    set target [expr {[mean_arrival $clock_pins] - $sram_lead}]
    set sram_pin [get_pins "[$sram getName]/clk"]
    for {set round 0} {$round < 8} {incr round} {
        set arrival [get_property $sram_pin arrival_max_rise]
        set deficit [expr {$target - $arrival}]
        if {$deficit < $leaf_tolerance} {
            break
        }
        set count [expr {max(1, int(0.7 * $deficit / $leaf_step))}]
        for {set i 0} {$i < $count} {incr i} {
            delay_input [$source findITerm A] clock_sram_delay_$sram_delays $leaf_master
            incr sram_delays
        }
        estimate_parasitics -placement
    }
    puts [format "SRAM clock: %s fed ahead of leaf %s (%d of its %d input registers), %.1f ps against %.1f ps for its registers" \
        [$sram getName] [$best_net getName] $best_votes [llength $registers] \
        [get_property $sram_pin arrival_max_rise] [expr {$target + $sram_lead}]]
}
puts "SRAM clock: $sram_delays delay buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_repair.tcl]

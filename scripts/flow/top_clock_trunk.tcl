# ============================================================================
# top_clock_trunk.tcl : clock trunk and H-tree to the tile clock pins
# ============================================================================

# Runs before the register tree is built, with the tiles' clock pins already
# off the clock net. The clock enters at the southwest corner, where its
# first buffer stands, and climbs the west edge strip to the band. The trunk
# runs east along the strip between the bank row and the south tile row to
# the band's middle, where the H-tree starts. Its two lines (north strip,
# south strip) split per half and per pair of columns, and each pair buffer
# drives two tile pins and the roots of the top's registers in those columns.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# The band lies between the tile rows, the bank row inside it
source [file join [file dirname [info script]] top_geometry.tcl]
set band_y0 0
set band_y1 1e9
foreach entry [top_tiles] {
    set box [[lindex $entry 1] getBBox]
    if {[lindex $entry 0] < $::top_plan(columns)} {
        set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
    } else {
        set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
    }
}
set row_y0 1e9
set row_y1 0
foreach entry [top_banks] {
    set box [[lindex $entry 1] getBBox]
    set row_y0 [expr {min($row_y0, [$box yMin] / double($dbu))}]
    set row_y1 [expr {max($row_y1, [$box yMax] / double($dbu))}]
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

set tree_master  [$db findMaster BUFx16f_ASAP7_75t_SL]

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

# ----------------------------------------------------------------------------
# Band entry
# ----------------------------------------------------------------------------

# The floorplan put the first buffer beside the port. Its net climbs the
# west edge strip to the band.
set entry [$block findInst clock_entry]
if {[[$entry getMaster] getName] ne [$tree_master getName]} {
    $entry swapMaster $tree_master
}
set entry_net [[$entry findITerm Y] getNet]
set root_loads {}
foreach iterm [$entry_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}
set entry_x [expr {$site_width * 40}]
set entry_net [clock_buffer clock_band $tree_master $entry_x [expr {$band_y0 + 1.0}] $entry_net]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The strips between the bank row and the tile rows hold the tree, since the
# band's centre line crosses the SRAMs. The trunk takes the south strip,
# nearer the corner where the clock enters.
set north_y [expr {($row_y1 + $band_y1) / 2.0}]
set south_y [expr {($band_y0 + $row_y0) / 2.0}]

set pins {}
foreach entry [top_tiles] {
    lassign $entry index tile
    set iterm [$tile findITerm clk]
    set box   [$iterm getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend pins [list $index $x $iterm]
}
set columns $::top_plan(columns)
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [lindex [lindex $pins $column] 1]
}
set root_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]

set trunk_net   $entry_net
set trunk_step  160.0
set trunk_count [expr {int(ceil(($root_x - $entry_x) / $trunk_step)) - 1}]
for {set step 1} {$step <= $trunk_count} {incr step} {
    set x [expr {$entry_x + ($root_x - $entry_x) * $step / ($trunk_count + 1)}]
    set trunk_net [clock_buffer clock_trunk_$step $tree_master $x $south_y $trunk_net]
}

set root_net [clock_buffer clock_root $tree_master $root_x $south_y $trunk_net]

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

# Per line: one buffer over the root, one per half and one per pair of
# columns, which drives the two pins of its pair. Every stage costs more
# than its wire here, so the runs are long and the buffers SLVT. Each
# column's north and south tiles take the same place in their lines.
set tree_buffers 0
set pair_nets    {}
foreach line {north south} line_y [list $north_y $south_y] {
    set line_net [clock_buffer clock_${line} $tree_master $root_x $line_y $root_net]
    incr tree_buffers
    for {set half 0} {$half < 2} {incr half} {
        set first [expr {$half * $columns / 2}]
        set last  [expr {$first + $columns / 2 - 1}]
        set half_x [expr {([lindex $column_x $first] + [lindex $column_x $last]) / 2.0}]
        set half_net [clock_buffer clock_${line}_$half $tree_master $half_x $line_y $line_net]
        incr tree_buffers
        for {set pair $first} {$pair < $last} {incr pair 2} {
            set pair_x [expr {([lindex $column_x $pair] + [lindex $column_x [expr {$pair + 1}]]) / 2.0}]
            set pair_net [clock_buffer clock_${line}_${half}_[expr {$pair / 2}] $tree_master $pair_x $line_y $half_net]
            incr tree_buffers
            lappend pair_nets $line $pair $pair_net
            foreach column [list $pair [expr {$pair + 1}]] {
                set index [expr {$line eq "north" ? $column : $column + $columns}]
                [lindex [lindex $pins $index] 2] connect $pair_net
            }
        }
    }
}
puts "Clock tree of the tiles: $trunk_count trunk and $tree_buffers H-tree buffers"

# ----------------------------------------------------------------------------
# Register regions
# ----------------------------------------------------------------------------

# The top's own registers take their clock from the H-tree too, at the same
# level as the tiles: each column's strip on each side of the bank row is a
# region whose two roots stand on its pair net, beside the tile pin. One root
# drives the region's clock gates, the other its ungated registers, so that
# each branch gets one tuned delay after the build instead of delay buffers
# at its leaves. A single root at the band's middle gave leaves from 551 to
# 746 ps and took 4,141 leaf delay buffers to balance (run 16).
set band_middle [expr {($row_y0 + $row_y1) / 2.0}]
set region_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set region_sinks  [dict create]
foreach iterm $root_loads {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set column 0
    set nearest 1e9
    for {set index 0} {$index < $columns} {incr index} {
        set distance [expr {abs($x - [lindex $column_x $index])}]
        if {$distance < $nearest} {
            set nearest $distance
            set column  $index
        }
    }
    set line [expr {$y >= $band_middle ? "north" : "south"}]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
    dict lappend region_sinks [list $line $column $kind] $iterm
}

set region_nets {}
foreach {line pair pair_net} $pair_nets {
    set line_y [expr {$line eq "north" ? $north_y : $south_y}]
    foreach column [list $pair [expr {$pair + 1}]] {
        foreach kind {gates registers} {
            set key [list $line $column $kind]
            if {![dict exists $region_sinks $key]} {
                continue
            }
            set name clock_region_${line}_${column}_${kind}
            set net  [clock_buffer $name $region_master [lindex $column_x $column] $line_y $pair_net]
            foreach iterm [dict get $region_sinks $key] {
                $iterm disconnect
                $iterm connect $net
            }
            lappend region_nets [$net getName]
        }
    }
}
if {[dict size $region_sinks] != [llength $region_nets]} {
    error "top_clock_trunk.tcl: [dict size $region_sinks] register groups, [llength $region_nets] region roots"
}
puts "Register regions: [llength $region_nets] roots for [llength $root_loads] clock pins"

# ----------------------------------------------------------------------------
# Wide wires
# ----------------------------------------------------------------------------

# The trunk's nets, from the port to the root, get three times the width
# on M4 to M7 (top_trunk_rule.tcl), which cuts their resistance to a third:
# the trunk took 290 ps of the 515 ps
# from the port to the tile pins (run 16, placement estimate), two thirds of
# it in the wire. The spacing stays, so a net takes about three tracks.
# The H-tree
# lines run in the strips beside the tile pins, where the global router
# gave up the rule of a pair net at double spacing and started its
# congestion rounds again (run 18 trial), so they keep the default rule.
# The rule names every routing layer, since the router's wire estimate
# reads the rule of each layer that a net touches.
source [file join [file dirname [info script]] top_trunk_rule.tcl]
create_ndr -name clock_trunk -width $trunk_rule_width -spacing $trunk_rule_spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_(entry|band|trunk_\d+|root)$} [$inst getName]]} {
        [[$inst findITerm Y] getNet] setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "Wide wires: $trunk_nets trunk nets"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The tree builder starts at each region root and at each clock gate, and
# leaves the trunk and the H-tree as they are. The gated nets get plain
# names, because the builder splits its net list on white space and would
# not find escaped bus names.
set tree_nets $region_nets
set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        $gated_net rename "clock_gated_$gate_count"
        lappend tree_nets [$gated_net getName]
        incr gate_count
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets $tree_nets]
puts "Register tree: [llength $tree_nets] clock nets"

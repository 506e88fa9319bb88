# ============================================================================
# top_congestion.tcl : kf_refit global route and bank-row congestion
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] top_geometry.tcl]
source $::env(FASTROUTE_TCL)

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow is the result here, so the router keeps a congested solution
# after a few rip-up rounds instead of failing. It writes the congestion
# report only when some gcell overflows, so an old one goes first.
file delete -force $reports/top_congestion.rpt
pin_access
global_route -congestion_report_file $reports/top_congestion.rpt \
  -congestion_iterations 5 -allow_congestion -verbose

grt::write_segments $reports/top_congestion_segments.txt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

# Slack with ideal clocks, in ps
set slow [sta::find_scene slow]
set wns  [expr {[sta::worst_slack_scene $slow max] * 1e12}]
set tns  [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
set report [open $reports/top_congestion_timing.rpt w]
puts $report [format "setup_wns_slow_ps %.1f" $wns]
puts $report [format "setup_tns_slow_ps %.1f" $tns]
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -corner slow > $reports/top_congestion_paths.rpt
utl::report [format "Setup at the slow corner: WNS %.1f ps, TNS %.1f ps" $wns $tns]

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------

set geometry [top_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry bank_row] row_x0 row_y0 row_x1 row_y1
lassign [dict get $geometry band] band_x0 band_y0 band_x1 band_y1

# Each congested gcell in the router's report: direction, overflow, box
set cells {}
set file [open $reports/top_congestion.rpt {RDONLY CREAT}]
while { [gets $file line] >= 0 } {
  if { [regexp {violation type: (\w+) congestion} $line -> direction] } {
    continue
  }
  if { [regexp {overflow:(\d+)} $line -> overflow] } {
    continue
  }
  if { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1] } {
    lappend cells [list $direction $overflow $x0 $y0 $x1 $y1]
  }
}
close $file

set regions {bank_row band outside}
foreach region $regions {
  foreach direction {Horizontal Vertical} {
    set sum($region,$direction) 0
  }
}
foreach cell $cells {
  lassign $cell direction overflow x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if { $y < $band_y0 || $y > $band_y1 } {
    set region outside
  } elseif { $x >= $row_x0 && $x <= $row_x1 } {
    set region bank_row
  } else {
    set region band
  }
  incr sum($region,$direction) $overflow
}

set report [open $reports/top_congestion_regions.rpt w]
puts $report [format "%-10s %12s %12s" region horizontal vertical]
foreach region $regions {
  puts $report [format "%-10s %12d %12d" $region $sum($region,Horizontal) $sum($region,Vertical)]
}
close $report
utl::report "Overflow by region (bank row x [format %.1f $row_x0] to [format %.1f $row_x1] um):"
foreach region $regions {
  utl::report [format "  %-10s horizontal %8d  vertical %8d" $region $sum($region,Horizontal) $sum($region,Vertical)]
}

# ----------------------------------------------------------------------------
# Wires across the bank row
# ----------------------------------------------------------------------------

# Each cut runs north-south through the middle of a macro. A routed
# horizontal segment that spans it counts as one wire. The tracks are those
# of the band, less the layers that the macro blocks, at the router's derate.
set tech        [ord::get_db_tech]
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set cut_macros  [concat [list [top_coef]] [lmap bank [top_banks] {lindex $bank 1}]]
set cut_x       {}
foreach inst $cut_macros {
  set box [$inst getBBox]
  lappend cut_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach x $cut_x {
  set wires($x) 0
}

# Horizontal segments in the band: y, left and right end in dbu
set segments {}
set file [open $reports/top_congestion_segments.txt r]
while { [gets $file line] >= 0 } {
  if { [llength $line] != 6 } {
    continue
  }
  lassign $line x0 y0 layer0 x1 y1 layer1
  if { $y0 != $y1 || $layer0 != $layer1 || $x0 == $x1 } {
    continue
  }
  if { $y0 < $band_y0 * $dbu || $y0 > $band_y1 * $dbu } {
    continue
  }
  lappend segments [list $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
}
close $file

foreach segment $segments {
  lassign $segment y left right
  foreach x $cut_x {
    if { $left < $x && $right > $x } {
      incr wires($x)
    }
  }
}

set report [open $reports/top_congestion_cut.rpt w]
puts $report [format "%-24s %8s %8s %8s %9s" macro x_um wires tracks occupancy]
foreach inst $cut_macros x $cut_x {
  set blocked_level 0
  foreach obstruction [[$inst getMaster] getObstructions] {
    set blocked_level [expr {max($blocked_level, [[$obstruction getTechLayer] getRoutingLevel])}]
  }
  set macro_height [top_um [[$inst getBBox] getDY]]
  set tracks 0.0
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" || [$layer getDirection] != "HORIZONTAL" } {
      continue
    }
    set level [$layer getRoutingLevel]
    if { $level < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
         || $level > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
      continue
    }
    set free [expr {$band_y1 - $band_y0 - ($level <= $blocked_level ? $macro_height : 0.0)}]
    set tracks [expr {$tracks + $free / [top_um [$layer getPitchY]] * $::top_plan(track_derate)}]
  }
  set line [format "%-24s %8.1f %8d %8.0f %8.0f%%" [$inst getName] [top_um $x] $wires($x) $tracks \
    [expr {100.0 * $wires($x) / $tracks}]]
  puts $report $line
  utl::report "Cut $line"
}
close $report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The batch renderer draws no congestion heat map, so this one is painted
# from the routed segments: horizontal wires per gcell against the gcell's
# derated horizontal tracks, green through yellow (half) to red (full).
# Overflowed gcells from the router's report are drawn white.
set ys [lsort -integer -unique [lmap segment $segments {lindex $segment 0}]]
set gcell [expr {[lindex $ys 1] - [lindex $ys 0]}]
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
  set gcell [expr {min($gcell, $y1 - $y0)}]
}

# Wires per gcell by running sums along each gcell row
array set step {}
foreach segment $segments {
  lassign $segment y left right
  set gcell_row [expr {$y / $gcell}]
  incr step($gcell_row,[expr {$left / $gcell}])
  incr step($gcell_row,[expr {$right / $gcell + 1}]) -1
}
set columns [expr {int(ceil($die_x1 * $dbu / $gcell))}]
set usage_rows [dict create]
foreach gcell_row [lsort -integer -unique [lmap key [array names step] {lindex [split $key ,] 0}]] {
  set running 0
  set counts  {}
  for { set column 0 } { $column < $columns } { incr column } {
    if { [info exists step($gcell_row,$column)] } {
      incr running $step($gcell_row,$column)
    }
    lappend counts $running
  }
  dict set usage_rows $gcell_row $counts
}

# Derated horizontal tracks of a gcell, with and without a macro over it
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set blocked_level 0
foreach obstruction [[top_master $::top_plan(bank_master)] getObstructions] {
  set blocked_level [expr {max($blocked_level, [[$obstruction getTechLayer] getRoutingLevel])}]
}
set tracks_open  0.0
set tracks_macro 0.0
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" || [$layer getDirection] != "HORIZONTAL" } {
    continue
  }
  set level [$layer getRoutingLevel]
  if { $level < $min_level || $level > $max_level } {
    continue
  }
  set tracks [expr {double($gcell) / [$layer getPitchY] * $::top_plan(track_derate)}]
  set tracks_open [expr {$tracks_open + $tracks}]
  if { $level > $blocked_level } {
    set tracks_macro [expr {$tracks_macro + $tracks}]
  }
}
set sram_boxes {}
foreach inst $cut_macros {
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc top_usage_color { usage } {
  if { $usage <= 0.5 } {
    return [expr {(int(510 * $usage) << 16) | (200 << 8)}]
  }
  return [expr {(255 << 16) | (int(200 * (2.0 - 2.0 * min($usage, 1.0))) << 8)}]
}

set scale  2.0
set width  [expr {int(ceil(($die_x1 - $die_x0) * $scale))}]
set height [expr {int(ceil(($die_y1 - $die_y0) * $scale))}]
set pixels [lrepeat $height [lrepeat $width 0x202020]]

proc top_paint { x0 y0 x1 y1 color } {
  upvar pixels pixels scale scale width width height height
  set px0 [expr {max(0, int($x0 * $scale))}]
  set px1 [expr {min($width - 1, int(ceil($x1 * $scale)) - 1)}]
  set py0 [expr {max(0, $height - int(ceil($y1 * $scale)))}]
  set py1 [expr {min($height - 1, $height - 1 - int($y0 * $scale))}]
  for { set py $py0 } { $py <= $py1 } { incr py } {
    set row [lindex $pixels $py]
    for { set px $px0 } { $px <= $px1 } { incr px } {
      lset row $px $color
    }
    lset pixels $py $row
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getMaster] == [[lindex [top_tiles] 0 1] getMaster] } {
    set box [$inst getBBox]
    top_paint [top_um [$box xMin]] [top_um [$box yMin]] [top_um [$box xMax]] [top_um [$box yMax]] 0x284a78
  }
}

for { set py [expr {$height - int(ceil($band_y1 * $scale))}] } { $py < $height - int($band_y0 * $scale) } { incr py } {
  set y   [expr {int(($height - $py - 0.5) / $scale * $dbu)}]
  set row [lindex $pixels $py]
  set counts [expr {[dict exists $usage_rows [expr {$y / $gcell}]] ? [dict get $usage_rows [expr {$y / $gcell}]] : {}}]
  set spans {}
  foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    if { $y >= $y0 && $y < $y1 } {
      lappend spans [list $x0 $x1]
    }
  }
  for { set px 0 } { $px < $width } { incr px } {
    set x [expr {int(($px + 0.5) / $scale * $dbu)}]
    set tracks $tracks_open
    set color  0x404040
    foreach span $spans {
      if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
        set tracks $tracks_macro
        set color  0x305030
      }
    }
    set count [lindex $counts [expr {$x / $gcell}]]
    if { $count ne "" && $count > 0 } {
      set color [top_usage_color [expr {$count / $tracks}]]
    }
    lset row $px $color
  }
  lset pixels $py $row
}

foreach cell $cells {
  lassign $cell direction overflow x0 y0 x1 y1
  top_paint $x0 $y0 $x1 $y1 0xffffff
}

proc top_png_chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw ""
foreach row $pixels {
  append raw \x00
  foreach color $row {
    append raw [binary format ccc [expr {($color >> 16) & 255}] [expr {($color >> 8) & 255}] [expr {$color & 255}]]
  }
}
set png [open $reports/top_congestion.png wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [top_png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [top_png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $png [top_png_chunk IEND ""]
close $png
utl::report "Congestion picture $reports/top_congestion.png"

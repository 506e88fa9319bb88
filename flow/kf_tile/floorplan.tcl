# ============================================================================
# floorplan.tcl : kf_tile outline from the synthesized cell area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area after the scan swap
# ----------------------------------------------------------------------------

set cell_area   0.0
set scan_growth 0.0
set flops       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]

    # Every DFFHQN becomes the SDFH of the same drive and Vt
    set name [$master getName]
    if {[regsub {^DFFHQN} $name SDFH scan_name]} {
        set scan_master [$db findMaster $scan_name]
        set scan_area   [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
        incr flops
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The allowance for the clock tree, repair buffers and taps comes on top of
# the scan netlist, so the routed tile ends near the target utilization.
set planned_area [expr {($cell_area + $scan_growth) * $::env(TILE_GROWTH)}]
set core_area    [expr {$planned_area / $::env(TILE_UTILIZATION)}]
lassign $::env(TILE_ASPECT) aspect_height aspect_width
set aspect       [expr {double($aspect_height) / $aspect_width}]

# Width on the site and M5 grid (0.432 um), height on an even row count
set column 0.432
set row    0.54
set core_width  [expr {$column * round(sqrt($core_area / $aspect) / $column)}]
set core_height [expr {$row * round($core_width * $aspect / $row)}]
puts [format "Tile core from the synthesized area: %.3f x %.3f um" $core_width $core_height]

# At RTL freeze the outline is fixed from the routed cell area (section 8.7
# of the specification); TILE_CORE then gives the core and the estimate
# above is only printed.
if {[info exists ::env(TILE_CORE)] && $::env(TILE_CORE) ne ""} {
    lassign $::env(TILE_CORE) core_width core_height
}

# Keep-out between core and outline: the pin edge (south) is wider, so that
# the signal pins can fan out before the rows begin. The east and west
# margins add to the 10 um channel between tiles (12 um at most).
set margin_south 2.16
set margin_north 0.54
set margin_side  0.432

set die_width  [expr {$core_width + 2 * $margin_side}]
set die_height [expr {$core_height + $margin_south + $margin_north}]

# ORFS reads these once this hook returns
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_side $margin_south \
    [expr {$margin_side + $core_width}] [expr {$margin_south + $core_height}]]

puts [format "Tile cells %.1f um2, scan swap %+.1f um2 on %d flops, planned %.1f um2" \
    $cell_area $scan_growth $flops $planned_area]
puts [format "Tile core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]

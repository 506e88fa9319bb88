# ============================================================================
# pins.tcl : kf_tile signal pins on M5 along the band edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pin order, west to east
# ----------------------------------------------------------------------------

# Results go to the merge beside the tile and stub responses arrive from the
# crossbar, so both sit west of the clock. The load bus and the stub requests
# go east of it, then the controls and the scan pins. scan_out[i] stands next
# to scan_in[i+1], since the top joins them.
set west_order {
    refit_credit refit_valid refit_track refit_data
    response_valid response_track response_overwritten response_data
}
set east_order {
    load_valid load_data
    request_credit request_valid request_track request_address
    release_valid release_track
    rst_n scan_en
    scan_in[0] scan_out[0] scan_in[1] scan_out[1]
    scan_in[2] scan_out[2] scan_in[3] scan_out[3]
}

# Ports by name, bus bits in ascending order
set bits {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
        dict lappend bits $base [list $bit $port]
    } else {
        dict lappend bits $port [list -1 $port]
    }
}

proc expand_ports {bits names} {
    set expanded {}
    foreach name $names {
        if {[dict exists $bits $name]} {
            foreach bit [lsort -integer -index 0 [dict get $bits $name]] {
                lappend expanded [lindex $bit 1]
            }
        } elseif {[regexp {\[} $name]} {
            lappend expanded $name
        } else {
            error "pins.tcl: no port $name"
        }
    }
    return $expanded
}

set west_pins [expand_ports $bits $west_order]
set east_pins [expand_ports $bits $east_order]

set placed [expr {[llength $west_pins] + [llength $east_pins] + 1}]
if {$placed != [llength [$block getBTerms]]} {
    error "pins.tcl: the order names $placed of [llength [$block getBTerms]] ports"
}

# ----------------------------------------------------------------------------
# Free M5 tracks on the south edge
# ----------------------------------------------------------------------------

set die_width  [expr {double([$die dx]) / $dbu}]
set core_left  [expr {double([$core xMin]) / $dbu}]

# One pin on every second M5 track (48 nm pitch, 12 nm offset). An M5 strap
# pair (two 0.12 um straps 0.072 um apart) stands every STRAP_PITCH from
# STRAP_OFFSET inside the core, and pins keep 0.25 um clear of it, since
# pdngen moves each strap onto the track grid.
set slot_grid [dict create \
    offset    0.012 \
    pitch     0.048 \
    step      2 \
    origin    [expr {$core_left + $::env(STRAP_OFFSET)}] \
    period    $::env(STRAP_PITCH) \
    span      [expr {0.12 + 0.072 + 0.12}] \
    clearance 0.25]

# Track positions from one x to another, off the straps
proc free_slots {grid from to} {
    dict with grid {
        set slots {}
        set x [expr {$offset + $pitch * ceil(($from - $offset) / $pitch)}]
        while {$x <= $to} {
            set phase [expr {$x - $origin - $period * floor(($x - $origin) / $period)}]
            if {$phase > $period - $clearance || $phase < $span + $clearance} {
                set x [expr {$x + $pitch}]
                continue
            }
            lappend slots $x
            set x [expr {$x + $step * $pitch}]
        }
    }
    return $slots
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Clock on the free track nearest the middle of the edge
set middle  [expr {$die_width / 2}]
set clock_x [lindex [free_slots $slot_grid [expr {$middle - 1}] [expr {$middle + 1}]] 0]
foreach x [free_slots $slot_grid [expr {$middle - 1}] [expr {$middle + 1}]] {
    if {abs($x - $middle) < abs($clock_x - $middle)} {
        set clock_x $x
    }
}

# Each half spreads its pins evenly over its own free slots
proc spread {pins slots} {
    set count [llength $pins]
    set step  [expr {double([llength $slots]) / $count}]
    if {$step < 1} {
        error "pins.tcl: $count pins for [llength $slots] free slots"
    }
    set located {}
    for {set i 0} {$i < $count} {incr i} {
        lappend located [lindex $pins $i] [lindex $slots [expr {int(($i + 0.5) * $step)}]]
    }
    return $located
}

set edge_margin 1.0
set pin_pitch   0.096
set west_slots  [free_slots $slot_grid $edge_margin [expr {$clock_x - $pin_pitch}]]
set east_slots  [free_slots $slot_grid [expr {$clock_x + $pin_pitch}] [expr {$die_width - $edge_margin}]]

set pin_length 0.192
set locations  [concat [spread $west_pins $west_slots] [list clk $clock_x] [spread $east_pins $east_slots]]
foreach {pin x} $locations {
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

puts [format "Tile pins: %d on M5 along the south edge, clk at x = %.3f um" \
    [expr {[llength $locations] / 2}] $clock_x]

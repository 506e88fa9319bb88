# ============================================================================
# flat_timing.tcl : one corner and mode timed across the hierarchy
# ============================================================================

# sta passes no script arguments, so the make target sets FLAT_* variables.
# Every tile instance is linked to the tile's own gate netlist and gets the
# tile's parasitics under its path. The session writes FLAT_OUT.summary only
# when every step ran.

proc fail {message} {
    puts "FLAT TIMING: FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$script: $message"
    }
    return $text
}

# A driver's net has a load if a leaf input or an output port lies on it
# anywhere in the hierarchy
proc has_load {pin} {
    set iterator [$pin connected_pin_iterator]
    set found    0
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set found 1
            break
        }
    }
    $iterator finish
    return $found
}

set started [clock seconds]

set corner        [setting FLAT_CORNER]
set mode          [setting FLAT_MODE]
set liberty_files [setting FLAT_LIBERTY]
set block_netlist [setting FLAT_BLOCK_NETLIST]
set block_spef    [setting FLAT_BLOCK_SPEF]
set tile_netlist  [setting FLAT_TILE_NETLIST]
set tile_spef     [setting FLAT_TILE_SPEF]
set sdc_files     [setting FLAT_SDC]
set top           [setting FLAT_TOP]
set tile          [setting FLAT_TILE]
set tile_count    [setting FLAT_TILE_COUNT]
set allowed       [setting FLAT_UNANNOTATED_MAX]
set out           [setting FLAT_OUT]

file delete -force {*}[glob -nocomplain $out.summary $out.*.rpt $out.check]

foreach file [concat $liberty_files [list $block_netlist $block_spef $tile_netlist $tile_spef] $sdc_files] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

foreach file $liberty_files {
    if {[catch {read_liberty $file} message]} {
        fail "read_liberty $file: $message"
    }
}

if {[catch {read_verilog $block_netlist} message]} {
    fail "read_verilog $block_netlist: $message"
}
if {[catch {read_verilog $tile_netlist} message]} {
    fail "read_verilog $tile_netlist: $message"
}

# Every cell must resolve to a Liberty cell or to the tile's netlist
if {[catch {link_design -no_black_boxes $top} message]} {
    fail "link_design $top: $message"
}
if {[catch {get_cells -filter "ref_name==$tile" *} tile_cells]} {
    fail "link_design $top left no linked design, see the warnings above"
}

set tiles [lsort [lmap cell $tile_cells {get_full_name $cell}]]
if {[llength $tiles] != $tile_count} {
    fail "[llength $tiles] instances of $tile, expected $tile_count"
}
foreach name $tiles {
    if {![get_property [get_cells $name] is_hierarchical]} {
        fail "$name is linked to a Liberty cell, not to the netlist of $tile"
    }
}
set cells [llength [get_cells -hierarchical -filter "is_hierarchical==0" *]]
puts "Linked $top: $cells cells, [llength $tiles] copies of $tile"

# ============================================================================
# Parasitics
# ============================================================================

if {[catch {read_spef $block_spef} message]} {
    fail "read_spef $block_spef: $message"
}
foreach name $tiles {
    if {[catch {read_spef -path $name $tile_spef} message]} {
        fail "read_spef -path $name $tile_spef: $message"
    }
}

# A driver without parasitics counts only where its net has a load. Dummy
# clock loads and unused tile inputs drive nothing.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unparsed report_parasitic_annotation output"
}
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section drivers
        continue
    }
    if {[regexp {^Found} $line]} {
        set section ""
        continue
    }
    if {$section ne "drivers" || [string trim $line] eq ""} {
        continue
    }
    set name [string trim $line]
    set pin  [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "unannotated driver $name is not a pin"
    }
    if {[has_load $pin]} {
        lappend unannotated $name
    }
}
set unannotated_count [expr {[llength $unannotated] + $partial}]
puts "Parasitics: $listed drivers unannotated, [llength $unannotated] of them with loads; $partial partially annotated"
if {$unannotated_count > $allowed} {
    fail "$unannotated_count loaded nets without full parasitics (at most $allowed), first [lrange $unannotated 0 4]"
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC reads the clock as built, so its port budgets take the mean arrival
set ::clock_tree_built 1
foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        fail "read_sdc $sdc: $message"
    }
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at a constant,
# which leaves every gated register of the shift mode untimed. The enable is
# then held at the scan flip-flops' SE pins instead of at the port, and its
# own paths, static in this mode, are cut.
set static_pins [dict create]
if {[info exists ::env(FLAT_ENABLE_AT_FLOPS)] && $::env(FLAT_ENABLE_AT_FLOPS) ne ""} {
    set enable [get_ports $::env(FLAT_ENABLE_AT_FLOPS)]
    unset_case_analysis $enable
    set_false_path -from $enable
    set scan_enable_pins {}
    foreach pin [get_pins -hierarchical -filter "lib_pin_name==SE" *] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend scan_enable_pins $pin
        } else {
            dict set static_pins [get_full_name $pin] 1
        }
    }
    set_case_analysis 1 $scan_enable_pins
    puts "Scan enable held at [llength $scan_enable_pins] flip-flop SE pins, free at [dict size $static_pins] clock gates"
}

set clocking [captured {check_setup -verbose -no_clock -multiple_clock -generated_clocks}]
set endpoints [captured {check_setup -verbose -unconstrained_endpoints}]
set file [open $out.check w]
puts -nonewline $file "$clocking$endpoints"
close $file
if {[regexp -line {^Warning.*} $clocking warning]} {
    fail "check_setup: $warning ($out.check)"
}

# Endpoints reached from ports whose paths the mode's SDC cuts (the scan
# inputs in func mode) are unconstrained by intent.
set cut_pins [dict create]
set cut_from ""
if {[info exists ::env(FLAT_CUT_FROM)]} {
    set cut_from $::env(FLAT_CUT_FROM)
}
if {$cut_from ne ""} {
    set cut_ports [get_ports $cut_from]
    if {![llength $cut_ports]} {
        fail "FLAT_CUT_FROM $cut_from names no port"
    }
    foreach pin [get_fanout -from $cut_ports -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ne "SI" ||
            ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            fail "$cut_from reaches [get_full_name $pin], which is no scan flip-flop's SI pin"
        }
        dict set cut_pins [get_full_name $pin] 1
    }
}

# An endpoint that only a set_max_delay bounds, such as the first stage of
# the reset synchronizer, is constrained. So are the clock gates' SE pins
# that the shift mode holds through the cut enable.
set unconstrained {}
set bounded       0
set static        0
set cut           0
foreach line [split $endpoints "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[dict exists $static_pins $name]} {
        incr static
        continue
    }
    if {[dict exists $cut_pins $name]} {
        incr cut
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "unconstrained endpoint $name is not a pin"
    }
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] && [[lindex $paths 0] is_path_delay] && ![[lindex $paths 0] is_unconstrained]} {
        incr bounded
    } else {
        lappend unconstrained $name
    }
}
set read [expr {[llength $unconstrained] + $bounded + $static + $cut}]
if {[regexp {There (?:are|is) (\d+) unconstrained} $endpoints -> listed] && $listed != $read} {
    fail "check_setup lists $listed unconstrained endpoints, of which $read were read"
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4] ($out.check)"
}
puts "Endpoints: none unconstrained, $bounded bounded by set_max_delay alone, $static clock gate enables held, $cut cut from [expr {$cut_from eq "" ? "no port" : $cut_from}]"

# ============================================================================
# Slack
# ============================================================================

proc figure {command pattern} {
    set text [captured $command]
    if {![regexp $pattern $text -> value]} {
        fail "unparsed output of $command: [string trim $text]"
    }
    return $value
}

set number {(-?[0-9.]+|INF|-INF)}
set setup_wns [figure {report_worst_slack -max -digits 2} "worst slack max $number"]
set setup_tns [figure {report_tns -max -digits 2} "tns max $number"]
set hold_wns  [figure {report_worst_slack -min -digits 2} "worst slack min $number"]
set hold_tns  [figure {report_tns -min -digits 2} "tns min $number"]
puts "Setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns"

# Worst endpoints and the worst path of each side
foreach {side delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 2 > $out.$side.rpt
    report_checks -path_delay $delay -format full_clock_expanded -fields {capacitance slew fanout} -digits 2 >> $out.$side.rpt
}

# ============================================================================
# Paths across the tile boundary
# ============================================================================

# Crossbar: stubs into the tiles and requests out of them. Merge: results
# out of the tiles into the merge chain. Load: the dispatcher's load bus.
set groups {
    crossbar_response {response_*}                                                input
    crossbar_request  {request_valid request_address* request_track* release_*}  output
    merge             {refit_valid refit_track* refit_data*}                      output
    load              {load_*}                                                    input
}

set lines {}
foreach {group patterns direction} $groups {
    set pins {}
    foreach name $tiles {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $name/$pattern] {
                if {[get_property $pin direction] eq $direction} {
                    lappend pins $pin
                }
            }
        }
    }
    if {![llength $pins]} {
        fail "no $direction pins $patterns on the tile instances"
    }
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            fail "no $side path through the $group pins"
        }
        set path  [lindex $paths 0]
        set slack [format %.2f [get_property $path slack]]
        set from  [get_full_name [get_property $path startpoint]]
        set to    [get_full_name [get_property $path endpoint]]
        lappend lines "path $group $side $slack $from $to"
        report_checks -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {capacitance slew fanout} -digits 2 >> $out.$group.rpt
    }
}

# ============================================================================
# Clock arrival
# ============================================================================

# SRAM clock pins are no registers and are left out. A register's latency
# is taken midway between its early and late arrival, so the 5% derates do
# not count as skew. A rising edge at a pin that lies later than the
# falling one comes from the clock's falling edge.
if {$mode eq "func"} {
    set clock      [lindex [all_clocks] 0]
    set fall_time  [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set arrivals   [dict create]
    set registers  0
    set memories   0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
            incr memories
            continue
        }
        set rise_early [get_property $pin arrival_min_rise]
        set rise_late  [get_property $pin arrival_max_rise]
        set fall_late  [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise_early] || ![string is double -strict $rise_late]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        set latency [expr {($rise_early + $rise_late) / 2.0}]
        if {[string is double -strict $fall_late] && $rise_late > $fall_late} {
            set latency [expr {$latency - $fall_time}]
        }
        set name [get_full_name $pin]
        set group top
        regexp {^(u_tile_\d+)/} $name -> group
        if {![dict exists $arrivals $group]} {
            dict set arrivals $group [list 0 $latency $name $latency $name]
        }
        lassign [dict get $arrivals $group] count earliest earliest_pin latest latest_pin
        incr count
        if {$latency < $earliest} {
            set earliest     $latency
            set earliest_pin $name
        }
        if {$latency > $latest} {
            set latest     $latency
            set latest_pin $name
        }
        dict set arrivals $group [list $count $earliest $earliest_pin $latest $latest_pin]
        incr registers
    }
    if {[dict size $arrivals] != $tile_count + 1} {
        fail "clock arrivals for [dict size $arrivals] groups, expected $tile_count tiles and the top"
    }
    dict for {group figures} $arrivals {
        lassign $figures count earliest earliest_pin latest latest_pin
        lappend lines [format "clock %s %d %.1f %.1f %s %s" $group $count $earliest $latest $earliest_pin $latest_pin]
    }
    puts "Clock arrivals at $registers register clock pins, $memories SRAM clock pins left out"
}

# ============================================================================
# Summary
# ============================================================================

set file [open $out.summary.part w]
puts $file "corner $corner"
puts $file "mode $mode"
puts $file "cells $cells"
puts $file "tiles [llength $tiles]"
puts $file "unannotated $unannotated_count"
puts $file "unconstrained [llength $unconstrained]"
puts $file "bounded $bounded"
puts $file "gate_enables $static"
puts $file "setup_wns $setup_wns"
puts $file "setup_tns $setup_tns"
puts $file "hold_wns $hold_wns"
puts $file "hold_tns $hold_tns"
foreach line $lines {
    puts $file $line
}
puts $file "seconds [expr {[clock seconds] - $started}]"
close $file
file rename -force $out.summary.part $out.summary
puts "FLAT TIMING: $corner $mode done in [expr {[clock seconds] - $started}] s"

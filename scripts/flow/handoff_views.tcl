# ============================================================================
# handoff_views.tcl : hand-off views of a routed database
# ============================================================================

# make handoff runs one session for each view, with the HANDOFF_* variables
# set: a timing model at one corner, the SDC of one mode, or the abstract and
# netlists.

proc fail {message} {
    puts "HANDOFF: FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc written {file} {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file was not written"
    }
    puts "HANDOFF: wrote $file ([file size $file] bytes)"
}

set design [setting HANDOFF_DESIGN]
set view   [setting HANDOFF_VIEW]
set odb    [setting HANDOFF_ODB]
set out    [setting HANDOFF_OUT]

if {![file readable $odb]} {
    fail "cannot read $odb"
}
file mkdir $out

# ============================================================================
# Abstract and netlists
# ============================================================================

if {$view eq "layout"} {
    read_db $odb
    if {[[ord::get_db_block] getName] ne $design} {
        fail "$odb holds [[ord::get_db_block] getName], not $design"
    }

    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    written $lef

    # Every supply pin must reach the layer that the next level connects to
    set supply_layers [setting HANDOFF_SUPPLY_LAYERS]
    set supplies      [dict create]
    set pin           ""
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            set use    ""
            set layers {}
        } elseif {$pin ne "" && [regexp {USE (POWER|GROUND) ;} $line -> found]} {
            set use $found
        } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            lappend layers $layer
        } elseif {$pin ne "" && $line eq "  END $pin"} {
            if {$use ne ""} {
                dict set supplies $pin [list $use [lsort -unique $layers]]
            }
            set pin ""
        }
    }
    close $file

    set uses {}
    dict for {name figures} $supplies {
        lassign $figures use layers
        lappend uses $use
        puts "HANDOFF: supply pin $name ($use) on [join $layers {, }]"
        foreach layer $supply_layers {
            if {$layer ni $layers} {
                fail "supply pin $name has no shape on $layer in $lef"
            }
        }
    }
    if {"POWER" ni $uses || "GROUND" ni $uses} {
        fail "$lef lacks a power or a ground pin"
    }

    # Fill, decap and tap cells are left out of the logic netlist, as in the
    # flow's 6_final.v. The physical one holds every cell and the supplies.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                                      ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
                lappend physical_only [$master getName]
            }
        }
    }
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $physical_only} {
            incr removed
        }
    }
    puts "HANDOFF: $removed of [llength [[ord::get_db_block] getInsts]] cells are fill, decap or taps"

    write_verilog -remove_cells $physical_only $out/$design.v
    written $out/$design.v
    write_verilog -include_pwr_gnd $out/${design}_physical.v
    written $out/${design}_physical.v
    exit 0
}

# ============================================================================
# Libraries, database and parasitics
# ============================================================================

set corner [setting HANDOFF_CORNER]
set spef   [setting HANDOFF_SPEF]
set sdc    [setting HANDOFF_SDC]

define_corners $corner
foreach file [setting HANDOFF_LIBERTY] {
    read_liberty -corner $corner $file
}
read_db $odb

# The mode SDCs take their port budgets from the clock as built, so the
# parasitics come first there. The timing model reads them after the SDC,
# because the SDC times the block once, and parasitics reduced in that pass
# keep the output load, which write_timing_model then adds a second time
# (10 to 15 ps on every clock-to-output arc of the tile).
if {$view eq "sdc"} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
foreach file $sdc {
    read_sdc $file
}
if {$view ne "sdc"} {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

switch $view {
    model {
        # write_timing_model adds any source latency to the model
        set_clock_latency -source 0 [all_clocks]

        set liberty $out/${design}_$corner.lib
        write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $liberty
        written $liberty
        report_clock_latency -scenes $corner
    }
    sdc {
        set mode [setting HANDOFF_MODE]
        set written_sdc $out/${design}_$mode.sdc
        write_sdc -no_timestamp -digits 4 $written_sdc
        written $written_sdc
    }
    default {
        fail "unknown view $view"
    }
}

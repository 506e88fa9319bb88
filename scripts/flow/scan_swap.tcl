# ============================================================================
# scan_swap.tcl : replace DFFHQN flip-flops by SDFH scan flip-flops
# ============================================================================

# Instances that match a pattern in SCAN_EXCLUDE (synchronizer stages) keep
# their plain flip-flop. Scan-in pins stay open until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude $::env(SCAN_EXCLUDE)
}

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap.tcl: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped  0
set excluded {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $master_name SDFH scan_name]} {
        continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $exclude {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        lappend excluded $name
        continue
    }

    # The masters differ in their pins, so the instance is rebuilt under its
    # own name with the same connections.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Any other register type would be left out of the chains
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name] && $name ni $excluded} {
        error "scan_swap.tcl: $name ($master_name) has no scan replacement"
    }
}

puts "Scan swap: $swapped flip-flops to SDFH, [llength $excluded] excluded"

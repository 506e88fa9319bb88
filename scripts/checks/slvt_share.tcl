# ============================================================================
# slvt_share.tcl : limit the SLVT share of standard cells
# ============================================================================

# OpenROAD passes no script arguments, so SLVT_ODB names the database. Fill,
# decap, well taps, antenna diodes, end caps and macros are left out of
# both counts.

set limit_percent 35.0

proc fail {message} {
    puts stderr "SLVT share: FAIL: $message"
    exit 1
}

# Database
if {![info exists ::env(SLVT_ODB)] || $::env(SLVT_ODB) eq ""} {
    fail "SLVT_ODB names no database"
}
set database $::env(SLVT_ODB)
if {![file readable $database]} {
    fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
    fail "cannot load $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$database holds no block"
}

# Cell counts
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set total 0
set slvt  0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set type   [$master getType]
    set name   [$master getName]
    if {![string match CORE* $type] || $type in $physical_types} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr total
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$total == 0} {
    fail "no standard cells in $database"
}

# Verdict
set percent [expr {100.0 * $slvt / $total}]
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt $total $percent]
if {$percent > $limit_percent} {
    fail [format "%.1f%% is above the %.0f%% limit" $percent $limit_percent]
}

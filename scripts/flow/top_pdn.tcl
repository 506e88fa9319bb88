# ============================================================================
# top_pdn.tcl : kf_refit power grid, band rails to M9 mesh
# ============================================================================

source [file join [file dirname [info script]] top_geometry.tcl]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Band rails, M7 straps and the M8/M9 mesh
# ----------------------------------------------------------------------------

# V6 cuts at the default pitch stand 34 nm apart against a 45 nm rule, and
# V8 cuts need 0.114 um for the layout to stream clean.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

define_pdn_grid -name core -voltage_domains CORE -pins M9

# M6 is the only horizontal layer that crosses a bank, so its straps stand
# twice as far apart as the platform's.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40 -offset 0.300 -spacing 2.580
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.513 -spacing 5.112
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.000 -spacing 4.856
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.8 -offset 2.000 -spacing 3.800
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.8 -offset 2.000 -spacing 3.800

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Tiles: their M6 supply pins meet the M7 straps
# ----------------------------------------------------------------------------

# The band's M6 straps must stop at the tiles, whatever their abstract
# declares on M6. These obstructions hold them off during pdngen only and are
# removed by the post-grid hook.
set m6 [[ord::get_db_tech] findLayer M6]
set ::top_pdn_keepouts {}
foreach tile [top_tiles] {
  set box [[lindex $tile 1] getBBox]
  lappend ::top_pdn_keepouts [odb::dbObstruction_create [ord::get_db_block] $m6 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set tile_masters [lsort -unique [lmap tile [top_tiles] {[[lindex $tile 1] getMaster] getName}]]
define_pdn_grid -name tiles -macro -cells $tile_masters -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ----------------------------------------------------------------------------
# SRAMs: M5 and M6 straps over their M4 rails
# ----------------------------------------------------------------------------

# The macro grid's halo is half the rows' halo. With both at 2 um the core
# grid's M5 straps stopped 0.56 um short of the first row past each bank
# row edge, whose rail then ran 480 um without a via (VSS 2.73% of drop at
# that rail, run 10).
set sram_masters [list $::top_plan(bank_master) $::top_plan(coef_master)]
set sram_halo    [expr {$::top_plan(macro_halo) / 2.0}]
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.120 -pitch 2.16 -offset 0.300 -spacing 0.960
add_pdn_stripe -grid srams -layer M6 -width 0.288 -pitch 10.8 -offset 0.513 -spacing 5.112
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $v6_cut_pitch

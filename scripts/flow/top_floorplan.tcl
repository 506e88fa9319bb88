# ============================================================================
# top_floorplan.tcl : kf_refit die and core from the tile abstract
# ============================================================================

source [file join [file dirname [info script]] top_geometry.tcl]

set geometry [top_geometry]

# initialize_floorplan reads these right after this hook
set ::env(DIE_AREA)  [top_rect_string [dict get $geometry die]]
set ::env(CORE_AREA) [top_rect_string [dict get $geometry core]]

utl::report "Tile outline   [dict get $geometry tile_width] x [dict get $geometry tile_height] um"
lassign [dict get $geometry band] band_x0 band_y0 band_x1 band_y1
utl::report "Band height    [format %.2f [expr {$band_y1 - $band_y0}]] um (cut needs [format %.1f [dict get $geometry band_raw]])"
utl::report "Die area       $::env(DIE_AREA)"
utl::report "Core area      $::env(CORE_AREA)"

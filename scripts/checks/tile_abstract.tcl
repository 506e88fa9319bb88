# ============================================================================
# tile_abstract.tcl : tile abstract from a placed database
# ============================================================================

# The block's floorplan reads only the tile's outline and pins, which the
# tile's floorplan fixes (TILE_CORE and pins.tcl), so the abstract of the
# placed tile stands in for the routed tile's kf_tile.lef where no routed
# tile exists. Only its obstructions differ.
read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

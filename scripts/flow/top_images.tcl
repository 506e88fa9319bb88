# ============================================================================
# top_images.tcl : kf_refit floorplan and placement pictures
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

if { [file exists $::env(RESULTS_DIR)/3_place.odb] } {
  load_design 3_place.odb 3_place.sdc
} else {
  load_design 2_floorplan.odb 2_floorplan.sdc
}

set reports $::env(REPORTS_DIR)

# Floorplan: macros, pins and keep-outs
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Blockages true} \
  -display_option {{Misc/Scale bar} true} \
  $reports/top_floorplan.png

# Placement: the band's cells, supply grid hidden
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* true} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Scale bar} true} \
  $reports/top_placement.png

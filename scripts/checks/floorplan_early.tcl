# ============================================================================
# floorplan_early.tcl : block floorplan built on the early netlist
# ============================================================================

# Run through ORFS ('make run RUN_SCRIPT=...') on the block's flow settings,
# with EARLY_NETLIST the netlist to link and CHECK_ODB the database to write.
# The steps are those of the flow's floorplan and macro placement stages
# that place the outline, tracks, pins and macros.

# Libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Netlist
read_verilog $::env(EARLY_NETLIST)
link_design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Floorplan stage
# ----------------------------------------------------------------------------

source $::env(PRE_FLOORPLAN_TCL)
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

# Tracks and routing layers from the platform's scripts, as the flow's
# floorplan step takes them on ASAP7
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

source $::env(FOOTPRINT_TCL)

# ----------------------------------------------------------------------------
# Macro placement stage
# ----------------------------------------------------------------------------

source $::env(MACRO_PLACEMENT_TCL)

write_db $::env(CHECK_ODB)

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------

# The project's own check, never a copy from the flow scripts' folder
source [file join [file dirname [info script]] .. flow check_floorplan.tcl]

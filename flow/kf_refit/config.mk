# ============================================================================
# config.mk : ORFS settings for the kf_refit block
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = kf_refit
export DESIGN_NICKNAME = kf_refit
export SDC_FILE        = $(PROJECT_ROOT)/constraints/kf_refit_func.sdc

# Sources as the design description lists them, less the hardened tile's own
# file: its Liberty view stands in for it.
TOP_RTL              ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
	"import json; d = lambda n: json.load(open('$(PROJECT_ROOT)/designs/' + n + '.json')); \
	print(' '.join(f for f in d('kf_refit')['files'] if f != 'rtl/' + d('kf_tile')['top'] + '.sv'))"))
export VERILOG_FILES  = $(TOP_RTL)

# The functional SDC holds scan_en and test_mode at 0 unless this is set
export FREE_SCAN_ENABLE = 1

# ----------------------------------------------------------------------------
# Hard macros
# ----------------------------------------------------------------------------

# TILE_VIEWS is the folder of the tile flow's kf_tile.lef and kf_tile_CORNER.lib
ifeq ($(strip $(TILE_VIEWS)),)
$(error TILE_VIEWS must name the folder of the kf_tile abstract)
endif

TOP_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The SRAM views exist at one corner only and serve every corner.
export ADDITIONAL_LEFS         = $(TILE_VIEWS)/kf_tile.lef $(TOP_SRAM_LEFS)
export ADDITIONAL_LIBS         = $(TILE_VIEWS)/kf_tile_slow.lib $(TOP_SRAM_LIBS)
export ADDITIONAL_SLOW_LIBS    = $(TILE_VIEWS)/kf_tile_slow.lib $(TOP_SRAM_LIBS)
export ADDITIONAL_FAST_LIBS    = $(TILE_VIEWS)/kf_tile_fast.lib $(TOP_SRAM_LIBS)
export ADDITIONAL_TYPICAL_LIBS = $(TILE_VIEWS)/kf_tile_typical.lib $(TOP_SRAM_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HIERARCHICAL = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from the tile abstract and the band's routing cut. Pins,
# macros and the grid are placed by query; the macro placer finds nothing left.
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/kf_refit/post_pdn.tcl

# Rows stop 2 um short of every macro
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The band is sized for its wires, not its cells, so a low target density
# spreads the logic instead of packing it around the bank row.
export PLACE_DENSITY = 0.35

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

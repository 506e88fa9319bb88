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
export TRUNK_RULE_TCL      = $(FLOW_SCRIPTS)/top_trunk_rule.tcl

# The top's flip-flops become scan flip-flops right after the floorplan,
# except the reset synchronizer, whose first stage samples rst_n.
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_EXCLUDE        = u_reset_sync.*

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

# Sixteen chains, each from scan_in[i] through the four chains of tile i and
# then through the top's own cells nearest that tile to scan_out[i]
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS                   = 16

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Clock nets held to M6 and M7 did not route: with 1,687 clock nets the
# global router still overflowed after 30 rounds (run 09). They start at M4,
# and every clock net is estimated as M4.
export MIN_CLK_ROUTING_LAYER = M4

# The router keeps its solution after its last round (-allow_congestion),
# so that a few overflowing gcells reach detailed routing instead of stopping
# the run. Thirty rounds against congestion: on the shorter block of run 16, ten
# rounds left 16 single-track overflows over bank 5 (M4 15, M6 1) and the
# flow's incremental route after power recovery stopped on them; thirty
# rounds ended with none in 5:04.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Less reserve on M4 to M7 for the band's buses
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/kf_refit/pre_grt.tcl

# Repair with global-route parasitics placed 880 hold buffers in 12 minutes
# against 6,778 endpoints (run 10 trial), so the flow's repair is skipped
# and the stage repairs in its own hook, on parasitics read back from SPEF
# (8,141 hold buffers in a few minutes, run 11). Holding
# the clock to M6 and M7 instead of M4 and up made the trunk and H-tree
# detour (330 ps on one H-tree net) and missed hold by 217 ps.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/kf_refit/post_grt.tcl

# The hook balances the clock on the first global route before repair
# (GRT_CLOCK_BALANCE = 1): tile pins, the top's branches and SRAM feeds
export GRT_CLOCK_BALANCE ?= 1
export GRT_BALANCE_TCL    = $(FLOW_SCRIPTS)/top_grt_balance.tcl

# Clock wires are estimated as M4, on which they mostly route
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/kf_refit/parasitics.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tiles' sinks carry their own insertion delay in their Liberty view,
# which the tree builder balances against. The SRAMs come off the tree for
# its build and join a register leaf afterwards.
export CTS_BUF_LIST     = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20

# Without a diameter the builder clustered registers up to 172 um apart on
# one leaf (run 10 trial): 74 ps of wire and 222 ps of slew at the far
# register, and a hold miss on most scan paths into it. The tile's leaves
# are held to 30 um as well.
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 70
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/top_cts_prepare.tcl

# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists, and timing is repaired after that
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts_finish.tcl
export TIMING_SDC             = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The tile views are written without a driving cell, so hold at the tile
# inputs reads as in flat timing. A larger margin than this puts a buffer
# on nearly every one of the 12,600 shift paths.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 5

# Gates with large register groups arrive later than the mean, and the scan
# paths into them took 9,928 hold buffers, the tool's default limit of 20%
# of the instances (run 09)
export REPAIR_BUFFER_PERCENT = 50

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# M8 and M9 get the extraction rules' resistance again for the drop analysis
export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/kf_refit/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

# The tile's layout is merged into the block's; the SRAM views have none
export ADDITIONAL_GDS  = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

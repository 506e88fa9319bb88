# ============================================================================
# top.mk : kf_refit flow targets, synthesis through global route
# ============================================================================

# Included after tile.mk, whose TILE_VIEWS holds the tile abstract

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

TOP_VARIANT ?= base

TILE_GDS     = $(call flow_results,kf_tile,$(TILE_VARIANT))/6_final.gds
TOP_ORFS     = $(call orfs,kf_refit,$(TOP_VARIANT)) TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_GDS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place
top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# Clock tree, routing and GDS run on eight cores
TOP_LAYOUT_ORFS = $(TOP_ORFS) NUM_CORES=8

.PHONY: top-cts top-grt top-route top-final
top-cts: top-place
	$(TOP_LAYOUT_ORFS) cts

# Global routing is judged (overflow, slack) before detailed routing starts
top-grt: top-cts
	$(TOP_LAYOUT_ORFS) grt

top-route: top-grt
	$(TOP_LAYOUT_ORFS) route

top-final: top-route
	$(TOP_LAYOUT_ORFS) finish

# Reruns one ORFS step or stage unconditionally, for example
# top-do-2_4_floorplan_pdn
top-do-%:
	$(TOP_ORFS) do-$*

# ----------------------------------------------------------------------------
# Global route and pictures
# ----------------------------------------------------------------------------

# One global route of the placed block, for the congestion at the bank row:
# overflow by region and a picture in the reports folder
.PHONY: top-congestion top-images
top-congestion: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_congestion.tcl RUN_LOG_NAME_STEM=top_congestion

# Floorplan and placement pictures of the latest database
top-images:
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_images.tcl RUN_LOG_NAME_STEM=top_images

# Setup repair of the placed block in the sign-off view, as a trial
.PHONY: top-repair-trial
top-repair-trial:
	openroad -exit -no_splash -threads 4 $(FLOW_SCRIPTS)/top_repair_trial.tcl \
		2>&1 | tee build/flow/kf_refit/top_repair_trial.log

# ----------------------------------------------------------------------------
# Timing repair on the routed block
# ----------------------------------------------------------------------------

# Repairs setup and hold on TOP_VARIANT's routed database with its extracted
# parasitics, routes the changed nets again and writes ECO_VARIANT, which
# then gets the flow's final report and GDS. The run reads a copy of the
# script, since OpenROAD reads its script as it goes.
ECO_VARIANT ?= $(TOP_VARIANT)e
ECO_SOURCE   = $(call flow_results,kf_refit,$(TOP_VARIANT))
ECO_RESULTS  = $(call flow_results,kf_refit,$(ECO_VARIANT))
ECO_CORES   ?= 8
# A first pass on a routed block makes every edit; a second pass on a block
# that an ECO has already routed repairs from that route's own extraction
# and leaves the clock alone (ECO_STEPS="design setup hold ports"). The
# setup margin (ps) covers what the route adds on the nets the repair
# changes, which the repair reads from placement estimates.
ECO_STEPS        ?= design clock setup hold ports clockfix
ECO_HOLD_MARGIN  ?= 4
ECO_SETUP_MARGIN ?= 5
# Setup repairs at most, each followed by a fresh read of the extraction
# for the nets whose pins are unchanged (eco.tcl)
ECO_SETUP_ROUNDS ?= 1
# Further options of the setup repair (eco.tcl), for example -skip_buffering
ECO_SETUP_ARGS   ?=
ECO_ORFS     = $(call orfs,kf_refit,$(ECO_VARIANT)) TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_GDS) NUM_CORES=$(ECO_CORES) \
	ECO_STEPS="$(ECO_STEPS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_SETUP_ROUNDS=$(ECO_SETUP_ROUNDS) ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)"

.PHONY: top-eco
top-eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_0_eco.sdc
	cp $(ECO_SOURCE)/6_final.spef $(ECO_RESULTS)/6_0_eco.spef
	cp $(ECO_SOURCE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(FLOW_SCRIPTS)/eco.tcl $(ECO_RESULTS)/6_0_eco.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_RESULTS)/6_0_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds

# Routes ECO_VARIANT's placed repair (6_0_eco_placed.odb) again, from the
# database that the repair saved, with the script as it stands now
.PHONY: top-eco-route
top-eco-route:
	test -f $(ECO_RESULTS)/6_0_eco_placed.odb
	cp $(FLOW_SCRIPTS)/eco.tcl $(ECO_RESULTS)/6_0_eco_route.tcl
	$(ECO_ORFS) ECO_FROM_PLACED=1 run RUN_SCRIPT=$(ECO_RESULTS)/6_0_eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds

# Setup repair on TOP_VARIANT's routed database by threshold swaps alone
# (eco_vt.tcl): logic cells on paths under ECO_VT_MARGIN (ps) go to their
# SLVT twins, which keep every cell's place and every wire, so the routed
# extraction judges each swap. Writes ECO_VARIANT (default TOP_VARIANTv),
# then its final report and GDS.
VT_VARIANT    ?= $(TOP_VARIANT)v
VT_RESULTS     = $(call flow_results,kf_refit,$(VT_VARIANT))
ECO_VT_MARGIN ?= 10
# Pairs of a pin pattern and a margin (ps) of its own, for endpoints that
# flat timing finds later than this view does
ECO_VT_ENDPOINTS ?=
VT_ORFS        = $(call orfs,kf_refit,$(VT_VARIANT)) TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_GDS) NUM_CORES=$(ECO_CORES) \
	ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_VT_ENDPOINTS="$(ECO_VT_ENDPOINTS)"

.PHONY: top-eco-vt
top-eco-vt:
	mkdir -p $(VT_RESULTS)
	cp $(ECO_SOURCE)/6_final.odb $(VT_RESULTS)/6_0_eco.odb
	cp $(ECO_SOURCE)/6_final.sdc $(VT_RESULTS)/6_0_eco.sdc
	cp $(ECO_SOURCE)/6_final.spef $(VT_RESULTS)/6_0_eco.spef
	cp $(ECO_SOURCE)/5_route.sdc $(VT_RESULTS)/5_route.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(VT_RESULTS)/1_2_yosys.v
	cp $(FLOW_SCRIPTS)/eco_vt.tcl $(VT_RESULTS)/6_0_eco_vt.tcl
	$(VT_ORFS) run RUN_SCRIPT=$(VT_RESULTS)/6_0_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	test -f $(VT_RESULTS)/6_1_fill.odb
	$(VT_ORFS) do-6_final.sdc do-6_report do-gds

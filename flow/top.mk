# ============================================================================
# top.mk : kf_refit flow targets, synthesis through global route
# ============================================================================

# Included after tile.mk, whose TILE_VIEWS holds the tile abstract

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

TOP_VARIANT ?= base

TOP_ORFS     = $(call orfs,kf_refit,$(TOP_VARIANT)) TILE_VIEWS=$(TILE_VIEWS)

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

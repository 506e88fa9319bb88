# ============================================================================
# tile.mk : kf_tile flow targets, synthesis to views
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# One flow variant per multiplier count, so trials keep their databases
TILE_PACKAGE_MULTIPLIERS := $(shell sed -n 's/^ *localparam int MULTIPLIERS *= *\([0-9]*\);.*/\1/p' $(PROJECT_ROOT)/rtl/kf_pkg.sv)
MULTIPLIERS  ?= $(TILE_PACKAGE_MULTIPLIERS)
TILE_VARIANT ?= m$(MULTIPLIERS)

TILE_RESULTS = $(call flow_results,kf_tile,$(TILE_VARIANT))
TILE_ORFS    = $(call orfs,kf_tile,$(TILE_VARIANT))

# Sources as the design description lists them
TILE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/kf_tile.json'))['files']))"))

# A trial at another multiplier count synthesizes a copy of kf_pkg with that
# value in place of the committed one, which stays as chosen.
ifneq ($(MULTIPLIERS),$(TILE_PACKAGE_MULTIPLIERS))
TILE_TRIAL_PACKAGE = $(FLOW_BUILD)/kf_tile/trial/$(TILE_VARIANT)/kf_pkg.sv
TILE_ORFS         += TILE_RTL="$(patsubst $(PROJECT_ROOT)/rtl/kf_pkg.sv,$(TILE_TRIAL_PACKAGE),$(TILE_RTL))"

$(TILE_TRIAL_PACKAGE): $(PROJECT_ROOT)/rtl/kf_pkg.sv
	mkdir -p $(dir $@)
	sed 's/^\( *localparam int MULTIPLIERS *= *\)[0-9]*;/\1$(MULTIPLIERS);/' $< > $@
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-place
tile-synth: $(TILE_TRIAL_PACKAGE)
	$(TILE_ORFS) synth

tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place

# Clock tree, routing and GDS run on more cores, one run at a time
TILE_LAYOUT_ORFS = $(TILE_ORFS) NUM_CORES=8

.PHONY: tile-cts tile-grt tile-route tile-final
tile-cts: tile-place
	$(TILE_LAYOUT_ORFS) cts

# Global routing is judged (overflow, slack) before detailed routing starts
tile-grt: tile-cts
	$(TILE_LAYOUT_ORFS) grt

tile-route: tile-grt
	$(TILE_LAYOUT_ORFS) route

tile-final: tile-route
	$(TILE_LAYOUT_ORFS) finish

# Reruns one ORFS step or stage unconditionally, for example
# tile-do-floorplan or tile-do-3_3_place_gp
tile-do-%:
	$(TILE_ORFS) do-$*

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

# These read the placed database as it stands and fail where there is none

.PHONY: tile-report tile-check tile-early
tile-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_report.tcl RUN_LOG_NAME_STEM=place_report \
		FUNCTIONAL_SDC=$(PROJECT_ROOT)/constraints/kf_tile_func.sdc

tile-check:
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

tile-early:
	signoff run signoff/kf_tile.toml --early $(TILE_RESULTS)/3_place.odb \
		-D variant=$(TILE_VARIANT) --out build/signoff-early-tile

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------

# Each Liberty view is written in its own session with one corner loaded, so
# that no corner takes another's clock-to-output times.
TILE_VIEWS = $(FLOW_BUILD)/kf_tile/views/$(TILE_VARIANT)

.PHONY: tile-views
tile-views: tile-final
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(TILE_VIEWS) \
	    || exit 1; \
	done

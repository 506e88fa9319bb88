# ============================================================================
# Makefile : Rockport-KF build, checks and sign-off
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tb/bench.mk
include flow/tile.mk
include flow/top.mk
include flow/handoff.mk

# ============================================================================
# Model and vectors
# ============================================================================

.PHONY: model check-model check-vectors

# Regenerates tests/cases from the model
model:
	python3 model/gen_cases.py

# The model's own self-test and a recomputation of every committed vector file
check-model:
	python3 model/kf_model.py --self-test
	python3 model/kf_model.py --check tests/cases

# The committed vectors are the generator's output, byte for byte
check-vectors:
	rm -rf build/cases
	mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x '*.txt' -x '*.patch' tests/cases build/cases

# ============================================================================
# Sign-off runs
# ============================================================================

.PHONY: signoff-function signoff-function-tile signoff-function-top early early-tile early-top

signoff-function: signoff-function-tile signoff-function-top

signoff-function-tile:
	signoff run signoff/kf_tile.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff-function-tile

signoff-function-top:
	signoff run signoff/kf_refit.toml --only lock,design,bench,coverage,mutants --out build/signoff-function-top

early: early-tile early-top

early-tile: tile-early

early-top: build/early/kf_refit_synth.v
	signoff run signoff/kf_refit.toml --early build/early/kf_refit_synth.v --out build/signoff-early-top

# The top's own logic with the tiles and SRAMs as black boxes
build/early/kf_refit_synth.v: $(TOP_SOURCES)
	scripts/flow/top_early_synth.sh $@

# ============================================================================
# Whole sign-off
# ============================================================================

SIGNOFF_LOGS ?= build/signoff-logs
STAMPS       ?= build/stamps

# The signed-off build: the tile of run 17 and the block of run 22 with its
# ECO passes (runs/22ie_top_eco_passes.rst). Each pass starts from the
# routed database of the one before.
RELEASE_TILE  = t17
RELEASE_ROUTE = r22
RELEASE_TOP   = r22iw

# make handoff, make handoff-readback and make own-checks read the signed-off
# build unless TOP_VARIANT and TILE_VARIANT are given
ifneq ($(filter handoff handoff-% own-checks,$(MAKECMDGOALS)),)
TOP_VARIANT  ?= $(RELEASE_TOP)
TILE_VARIANT ?= $(RELEASE_TILE)
endif

.PHONY: signoff

# Recipes that hand commands to run_checks.sh call make through SUBMAKE, so
# that make -n prints them and runs none (make runs a line that names
# $(MAKE) itself even under -n)
SUBMAKE = $(MAKE) --no-print-directory

# $(call stage,NAME,INPUTS,OUTPUTS,CLEAN,COMMAND): a layout stage that runs
# again only when its inputs' content changes (scripts/flow/stage.sh)
stage = scripts/flow/stage.sh $(1) $(STAMPS) '$(2)' '$(3)' '$(4)' '$(5)'
flow_dirs = $(foreach folder,results logs reports objects,$(FLOW_BUILD)/$(1)/$(folder)/asap7/$(1)/$(2))

# The flow reads these constraints (the file of sign-off's own exceptions,
# constraints/kf_refit_signoff.sdc, it does not), in the order in which a
# digest of the folder would list them
FLOW_SDCS = $(addprefix constraints/,kf_refit_func.sdc kf_refit_shift.sdc kf_tile_func.sdc kf_tile_shift.sdc)

TILE_STAGE_INPUTS = $(patsubst $(PROJECT_ROOT)/%,%,$(TILE_RTL)) designs/kf_tile.json $(FLOW_SDCS) flow/common.mk flow/tile.mk flow/kf_tile \
	$(addprefix scripts/flow/,scan_swap.tcl scan_stitch.tcl scan_reorder.tcl cts_repair.tcl final_timing.tcl tile_views.tcl)
TOP_STAGE_INPUTS  = $(STAMPS)/tile-layout.sha256 rtl designs $(FLOW_SDCS) flow/common.mk flow/top.mk flow/kf_refit \
	$(addprefix scripts/flow/,scan_swap.tcl scan_stitch.tcl scan_reorder.tcl final_timing.tcl) $(wildcard scripts/flow/top_*.tcl)
ECO_STAGE_INPUTS  = flow/common.mk flow/top.mk flow/kf_refit scripts/flow/eco.tcl
eco_outputs = $(addprefix $(call flow_results,kf_refit,$(1))/,6_final.odb 6_final.spef 6_final.gds)
# What a sign-off run reads besides the layout
SIGNOFF_STAGE_INPUTS = rtl tb tests model designs constraints signoff
RELEASE_ECO = TILE_VARIANT=$(RELEASE_TILE) ECO_STEPS=design\\ setup\\ hold\\ ports ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=8

# Both levels from the committed files to GDS, the block's ECO passes, the
# whole sign-off run of each level in its own folder, then the project's own
# checks. Every step runs and reports, so one failure does not hide the
# next. A layout stage or sign-off run whose inputs are unchanged since it
# last passed is not run again, so the command restarts at the first stage
# that changed or never passed; the own checks always run. The tile's
# sign-off runs beside the block's layout, which does not need it, and the
# own checks beside the block's sign-off, which waits for the tile's (it
# reads the tile's sign-off report); each pair fits the machine's memory.
signoff:
	scripts/ci/run_checks.sh $(SIGNOFF_LOGS) \
	  tile-layout  "$(call stage,tile-layout,$(TILE_STAGE_INPUTS),$(addprefix $(call flow_results,kf_tile,$(RELEASE_TILE))/,6_final.odb 6_final.gds 6_final.v 6_final.spef) $(FLOW_BUILD)/kf_tile/views/$(RELEASE_TILE)/kf_tile_slow.lib,$(call flow_dirs,kf_tile,$(RELEASE_TILE)) $(FLOW_BUILD)/kf_tile/views/$(RELEASE_TILE),$(SUBMAKE) tile-views TILE_VARIANT=$(RELEASE_TILE))" \
	  'signoff-tile&' "$(call stage,signoff-tile,$(STAMPS)/tile-layout.sha256 $(SIGNOFF_STAGE_INPUTS),build/signoff-tile-$(RELEASE_TILE)/report.json,build/signoff-tile-$(RELEASE_TILE),signoff run signoff/kf_tile.toml -D variant=$(RELEASE_TILE) --record --out build/signoff-tile-$(RELEASE_TILE))" \
	  top-layout   "$(call stage,top-layout,$(TOP_STAGE_INPUTS),$(call eco_outputs,$(RELEASE_ROUTE)),$(call flow_dirs,kf_refit,$(RELEASE_ROUTE)),$(SUBMAKE) top-final TOP_VARIANT=$(RELEASE_ROUTE) TILE_VARIANT=$(RELEASE_TILE))" \
	  top-eco-1    "$(call stage,top-eco-1,$(STAMPS)/top-layout.sha256 $(ECO_STAGE_INPUTS),$(call eco_outputs,r22i),$(call flow_dirs,kf_refit,r22i),$(SUBMAKE) top-eco TOP_VARIANT=r22 ECO_VARIANT=r22i TILE_VARIANT=$(RELEASE_TILE) ECO_CORES=12)" \
	  top-eco-2    "$(call stage,top-eco-2,$(STAMPS)/top-eco-1.sha256 $(ECO_STAGE_INPUTS),$(call eco_outputs,r22ie),$(call flow_dirs,kf_refit,r22ie),$(SUBMAKE) top-eco TOP_VARIANT=r22i ECO_VARIANT=r22ie $(RELEASE_ECO) ECO_CORES=12)" \
	  top-eco-3    "$(call stage,top-eco-3,$(STAMPS)/top-eco-2.sha256 $(ECO_STAGE_INPUTS),$(call eco_outputs,r22if),$(call flow_dirs,kf_refit,r22if),$(SUBMAKE) top-eco TOP_VARIANT=r22ie ECO_VARIANT=r22if $(RELEASE_ECO) ECO_CORES=14 ECO_SETUP_ROUNDS=3)" \
	  top-eco-vt   "$(call stage,top-eco-vt,$(STAMPS)/top-eco-3.sha256 flow/common.mk flow/top.mk flow/kf_refit scripts/flow/eco_vt.tcl,$(call eco_outputs,$(RELEASE_TOP)),$(call flow_dirs,kf_refit,$(RELEASE_TOP)),$(SUBMAKE) top-eco-vt TOP_VARIANT=r22if VT_VARIANT=$(RELEASE_TOP) TILE_VARIANT=$(RELEASE_TILE) ECO_CORES=4 ECO_VT_MARGIN=10 ECO_HOLD_MARGIN=20 ECO_VT_ENDPOINTS=u_tile_*/load_data*\\ 90)" \
	  tile-signed  wait \
	  'own-checks&' '$(SUBMAKE) own-checks TOP_VARIANT=$(RELEASE_TOP) TILE_VARIANT=$(RELEASE_TILE) CHECKS_DIR=build/checks-$(RELEASE_TOP)' \
	  signoff-top  "$(call stage,signoff-top,$(STAMPS)/top-eco-vt.sha256 $(STAMPS)/signoff-tile.sha256 $(SIGNOFF_STAGE_INPUTS),build/signoff-top-$(RELEASE_TOP)/report.json,build/signoff-top-$(RELEASE_TOP),signoff run signoff/kf_refit.toml -D variant=$(RELEASE_TOP) -D tile_variant=$(RELEASE_TILE) --record --out build/signoff-top-$(RELEASE_TOP) -j 8)"

# ============================================================================
# Continuous integration
# ============================================================================

CI_LOGS ?= build/ci

.PHONY: ci

# The landing checks: model, the RTL's own checks and their bad inputs,
# benches under sign-off, the tile flow through global placement with its
# floorplan check, the early runs of both levels, and the block's floorplan
# rules on the early netlist with their bad inputs
ci:
	scripts/ci/run_checks.sh $(CI_LOGS) \
	  model        '$(SUBMAKE) check-model check-vectors check-shift-sync check-proofs' \
	  rtl-checks   '$(SUBMAKE) check-four-state check-random-start check-bad-inputs-rtl' \
	  function     '$(SUBMAKE) signoff-function' \
	  tile-place   '$(SUBMAKE) tile-place tile-check' \
	  early-tile   '$(SUBMAKE) early-tile' \
	  early-top    '$(SUBMAKE) early-top' \
	  top-plan     '$(SUBMAKE) check-floorplan-early-top' \
	  top-plan-bad '$(SUBMAKE) check-bad-inputs-floorplan'

# ============================================================================
# Help
# ============================================================================

.PHONY: help
help:
	@echo "make ci                the landing checks (README)"
	@echo "make check-model       model self-test and vector check"
	@echo "make bench-tile        tile testbench runs"
	@echo "make bench-top         block testbench runs"
	@echo "make tile-place        tile flow through global placement"
	@echo "make top-place         block flow through global placement"
	@echo "make top-final         block flow to GDS on the tile's views"
	@echo "make handoff           the block's views for integration, in build/handoff"
	@echo "make signoff           both levels to GDS, whole sign-off, own checks"
	@echo "make signoff-function  signoff lock, design and bench at both levels"
include scripts/checks/checks.mk

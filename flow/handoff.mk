# ============================================================================
# handoff.mk : views of the routed block for chip integration
# ============================================================================

# Included after tile.mk and top.mk. The block and tile databases are those
# of TOP_VARIANT and TILE_VARIANT, the variants that make signoff builds.

HANDOFF_DIR     ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
PYTHON          ?= python3

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

HANDOFF_DESIGN        ?= kf_refit
HANDOFF_VARIANT       ?= $(TOP_VARIANT)
HANDOFF_RESULTS       ?= $(call flow_results,kf_refit,$(TOP_VARIANT))
HANDOFF_SUPPLY_LAYERS ?= M9
HANDOFF_SDC_func      ?= $(addprefix $(PROJECT_ROOT)/constraints/$(HANDOFF_DESIGN)_,func.sdc func_scan.sdc)
HANDOFF_SDC_shift     ?= $(PROJECT_ROOT)/constraints/$(HANDOFF_DESIGN)_shift.sdc

HANDOFF_ODB  = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS  = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF = $(HANDOFF_RESULTS)/6_final.spef

# Liberty by corner: the kit's cells, the tile's views as the block was
# built on them, and the SRAMs' typical view, which serves every corner.
# CORNER in HANDOFF_MACRO_LIBS stands for the corner's name.
HANDOFF_CORNERS     = slow typical fast
HANDOFF_KIT_slow    = SS
HANDOFF_KIT_typical = TT
HANDOFF_KIT_fast    = FF
HANDOFF_MACRO_LIBS ?= $(TILE_VIEWS)/kf_tile_CORNER.lib $(SRAM_LIBS)
handoff_liberty     = $(call asap7_libs,$(HANDOFF_KIT_$(1))) $(subst CORNER,$(1),$(HANDOFF_MACRO_LIBS))

# The mode SDCs are written with the slow corner loaded, whose clock
# arrivals set the port budgets' reference register.
HANDOFF_MODES       = func shift
HANDOFF_MODE_CORNER = slow

HANDOFF_INPUTS = $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF) $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(corner)))

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# Flat timing links every tile copy to the tile's own netlist and parasitics
HANDOFF_TILE_RESULTS = $(call flow_results,kf_tile,$(TILE_VARIANT))
HANDOFF_TILE_INPUTS  = $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_TILE_RESULTS)/6_final.spef

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(call handoff_session,VIEW,LOG,VARIABLES) runs one openroad session
handoff_session = $(3) HANDOFF_VIEW=$(1) HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_OUT=$(HANDOFF_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(FLOW_SCRIPTS)/handoff_views.tcl \
	  > $(HANDOFF_LOGS)/$(2).log 2>&1 || \
	  { grep -m 5 -E 'HANDOFF: FAIL|ERROR|Error' $(HANDOFF_LOGS)/$(2).log; \
	    echo "HANDOFF: FAIL: $(2) session, see $(HANDOFF_LOGS)/$(2).log"; exit 1; }; \
	  grep '^HANDOFF:' $(HANDOFF_LOGS)/$(2).log

.PHONY: handoff handoff-block handoff-tile handoff-inputs handoff-layout handoff-model-sdc handoff-manifest

handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-block
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-manifest

handoff-inputs:
	@$(call require,HANDOFF,$(OPENROAD),$(HANDOFF_INPUTS))
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)

handoff-block: handoff-inputs handoff-layout \
	$(addprefix handoff-model-,$(HANDOFF_CORNERS)) $(addprefix handoff-sdc-,$(HANDOFF_MODES))
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds

# The kit has one set of extraction rules, so the flow's 6_final.spef is
# the block's parasitics at every corner.
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef

# Abstract with its supply pins, logic and physical netlists
handoff-layout: handoff-inputs
	@$(call handoff_session,layout,layout,HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS)")

# write_timing_model counts an input's driving cell into every arc, so the
# timing models read a copy of the functional SDC without it. Scan and test
# inputs are left free, as for the tile's views, so that they get arcs (the
# scan input exception is left out for the same reason).
handoff-model-sdc: handoff-inputs
	grep -v '^[[:space:]]*set_driving_cell' $(firstword $(HANDOFF_SDC_func)) > $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_model.sdc
	@! grep -n 'set_driving_cell' $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_model.sdc || \
	  { echo "HANDOFF: FAIL: a driving cell is left in $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_model.sdc"; exit 1; }

handoff-model-%: handoff-inputs handoff-model-sdc
	@$(call handoff_session,model,model_$*,HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(call handoff_liberty,$*)" \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_model.sdc FREE_SCAN_ENABLE=1)

# Each mode's constraints as sign-off reads them, written out with the port
# budgets' reference register by name
handoff-sdc-%: handoff-inputs
	@$(call handoff_session,sdc,sdc_$*,env -u FREE_SCAN_ENABLE HANDOFF_MODE=$* \
	  HANDOFF_CORNER=$(HANDOFF_MODE_CORNER) HANDOFF_LIBERTY="$(call handoff_liberty,$(HANDOFF_MODE_CORNER))" \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC="$(HANDOFF_SDC_$*)")

handoff-tile:
	@$(call require,HANDOFF,,$(HANDOFF_TILE_INPUTS))
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_DIR)/kf_tile.v
	cp $(HANDOFF_TILE_RESULTS)/6_final.spef $(HANDOFF_DIR)/kf_tile.spef

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

HANDOFF_FROM_ODB = 6_final.odb and 6_final.spef

handoff-manifest:
	$(PYTHON) $(FLOW_SCRIPTS)/handoff_manifest.py $(HANDOFF_DIR) --root $(PROJECT_ROOT) \
	  --run $(HANDOFF_DESIGN) $(HANDOFF_VARIANT) $(HANDOFF_RESULTS) \
	  --run kf_tile $(TILE_VARIANT) $(HANDOFF_TILE_RESULTS) \
	  --file $(HANDOFF_DESIGN).gds        "6_final.gds"  "layout, the tile's merged in" \
	  --file $(HANDOFF_DESIGN).lef        "6_final.odb"  "abstract, supply pins on $(HANDOFF_SUPPLY_LAYERS)" \
	  --file $(HANDOFF_DESIGN)_slow.lib    "$(HANDOFF_FROM_ODB)" "timing model, SS" \
	  --file $(HANDOFF_DESIGN)_typical.lib "$(HANDOFF_FROM_ODB)" "timing model, TT" \
	  --file $(HANDOFF_DESIGN)_fast.lib    "$(HANDOFF_FROM_ODB)" "timing model, FF" \
	  --file $(HANDOFF_DESIGN).v          "6_final.odb"  "gate netlist without fill, decap and tap cells" \
	  --file $(HANDOFF_DESIGN)_physical.v "6_final.odb"  "gate netlist with every cell and the supplies" \
	  --file $(HANDOFF_DESIGN).spef       "6_final.spef" "parasitics, the kit's one RC corner, read at every corner" \
	  --file $(HANDOFF_DESIGN)_func.sdc   "$(HANDOFF_FROM_ODB)" "functional mode, $(notdir $(HANDOFF_SDC_func))" \
	  --file $(HANDOFF_DESIGN)_shift.sdc  "$(HANDOFF_FROM_ODB)" "scan shift mode, $(notdir $(HANDOFF_SDC_shift))" \
	  --file kf_tile.v                    "6_final.v"    "tile gate netlist, for flat timing" \
	  --file kf_tile.spef                 "6_final.spef" "tile parasitics, for flat timing"

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# The views read back as an integrator reads them: the abstract against the
# layout and the netlists, each timing model against OpenSTA on the netlist
# and parasitics, and the mode SDCs against the netlist
PYTHON_EXE ?= python3

.PHONY: handoff-readback
handoff-readback:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/checks/handoff_readback.py $(HANDOFF_DIR) $(HANDOFF_DESIGN) \
	  --threads $(HANDOFF_THREADS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) "$(call handoff_liberty,$(corner))")

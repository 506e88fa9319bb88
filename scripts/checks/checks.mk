# ============================================================================
# checks.mk : SLVT share and four-state reset checks
# ============================================================================

CHECKS_DIR ?= build/checks
OPENROAD   ?= openroad
IVERILOG   ?= iverilog
VVP        ?= vvp

.PHONY: check-slvt-tile check-four-state

# ============================================================================
# SLVT share
# ============================================================================

# The routed database when there is one, else the placed one
SLVT_TILE_ODB ?= $(firstword $(wildcard $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/3_place.odb))

check-slvt-tile:
	@command -v $(OPENROAD) > /dev/null || { echo "SLVT share: FAIL: $(OPENROAD) not found"; exit 1; }
	@test -n "$(SLVT_TILE_ODB)" || { echo "SLVT share: FAIL: no 6_final.odb or 3_place.odb in $(TILE_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@SLVT_ODB=$(SLVT_TILE_ODB) $(OPENROAD) -no_init -exit scripts/checks/slvt_share.tcl \
	  > $(CHECKS_DIR)/slvt_tile.log 2>&1; status=$$?; \
	  grep '^SLVT share' $(CHECKS_DIR)/slvt_tile.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	  grep -q '^SLVT share: [0-9]* of [0-9]* cells' $(CHECKS_DIR)/slvt_tile.log || \
	    { echo "SLVT share: FAIL: no result in $(CHECKS_DIR)/slvt_tile.log"; exit 1; }

# ============================================================================
# Four-state reset
# ============================================================================

# FOUR_STATE_RTL can name a modified copy of rtl/ to run the bench against
FOUR_STATE_RTL   ?= rtl
FOUR_STATE_DIR   := $(CHECKS_DIR)/four_state
FOUR_STATE_FILES  = $(patsubst rtl/%,$(FOUR_STATE_RTL)/%,$(call design_list,$(TOP_DESIGN),d["files"])) \
                    $(FOUR_STATE_RTL)/sim/fakeram_256x64.sv $(FOUR_STATE_RTL)/sim/fakeram7_64x256.sv

check-four-state:
	@command -v $(IVERILOG) > /dev/null || { echo "FOUR-STATE FAIL: $(IVERILOG) not found"; exit 1; }
	@command -v $(VVP) > /dev/null || { echo "FOUR-STATE FAIL: $(VVP) not found"; exit 1; }
	@for file in $(FOUR_STATE_FILES) tb/kf_refit_x_tb.sv; do \
	  test -f $$file || { echo "FOUR-STATE FAIL: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);' \
	  '  reg enable;' \
	  '  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $(FOUR_STATE_DIR)/cells.sv
	@$(IVERILOG) -g2012 -o $(FOUR_STATE_DIR)/kf_refit_x_tb.vvp -s kf_refit_x_tb \
	  $(FOUR_STATE_DIR)/cells.sv $(FOUR_STATE_FILES) tb/kf_refit_x_tb.sv \
	  > $(FOUR_STATE_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(FOUR_STATE_DIR)/build.log; echo "FOUR-STATE FAIL: build"; exit 1; }
	@$(VVP) -n $(FOUR_STATE_DIR)/kf_refit_x_tb.vvp > $(FOUR_STATE_DIR)/run.log 2>&1; status=$$?; \
	  grep '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/run.log | head -n 5; \
	  last=$$(grep '^FOUR-STATE' $(FOUR_STATE_DIR)/run.log | tail -n 1); \
	  [ -n "$$last" ] || last="FOUR-STATE FAIL: no verdict in $(FOUR_STATE_DIR)/run.log"; \
	  echo "$$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "FOUR-STATE PASS" ]

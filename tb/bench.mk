# ============================================================================
# bench.mk : build and run the testbenches with Verilator
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

BENCH_DIR      ?= build/bench
BENCH_THREADS  ?= 4
VERILATOR      ?= verilator

BENCH_FLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(BENCH_THREADS)

# Files and runs come from the design description, as the sign-off reads them
design_list     = $(shell python3 -c 'import json, sys; d = json.load(open("$(1)")); print(" ".join($(2)))')
design_runs     = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join(r.replace(" ", ",") for r in d["bench"]["plusargs"]))')

TILE_DESIGN    := designs/kf_tile.json
TOP_DESIGN     := designs/kf_refit.json

TILE_SOURCES   := $(call design_list,$(TILE_DESIGN),d["files"] + d["bench"]["files"])
TOP_SOURCES    := $(call design_list,$(TOP_DESIGN),d["files"] + [m["model"] for m in d["macros"] if "model" in m] + d["bench"]["files"])
TILE_RUNS      := $(call design_runs,$(TILE_DESIGN))
TOP_RUNS       := $(call design_runs,$(TOP_DESIGN))

# ============================================================================
# Kit cell models
# ============================================================================

# The clock gate cell's own Verilog needs timing checks to drive its latch,
# so the benches use this behaviour of it: the enable is latched while clk
# is low.
$(BENCH_DIR)/cells.sv:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);' \
	  '  reg enable;' \
	  '  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# ============================================================================
# Builds and runs
# ============================================================================

$(BENCH_DIR)/tile/Vkf_tile_tb: $(TILE_SOURCES) $(BENCH_DIR)/cells.sv
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/tile --top-module kf_tile_tb \
	  $(BENCH_DIR)/cells.sv $(TILE_SOURCES) > $(BENCH_DIR)/tile.build.log 2>&1 || \
	  (tail -n 30 $(BENCH_DIR)/tile.build.log; exit 1)

$(BENCH_DIR)/top/Vkf_refit_tb: $(TOP_SOURCES) $(BENCH_DIR)/cells.sv
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/top --top-module kf_refit_tb \
	  $(BENCH_DIR)/cells.sv $(TOP_SOURCES) > $(BENCH_DIR)/top.build.log 2>&1 || \
	  (tail -n 30 $(BENCH_DIR)/top.build.log; exit 1)

# Each run logs to BENCH_DIR/NAME/RUN.log; a run passes when its last line is BENCH PASS
define run_bench
	@failed=0; \
	for run in $(2); do \
	  log=$(BENCH_DIR)/$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/$(1)/V$(3) $$(echo $$run | tr ',' ' ') +period_ns=1.0 > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^SIGNOFF' | grep -v '^$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-36s %s %6d ms  %s\n' "$$run" $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

.PHONY: bench-tile bench-top

bench-tile: $(BENCH_DIR)/tile/Vkf_tile_tb
	$(call run_bench,tile,$(TILE_RUNS),kf_tile_tb)

bench-top: $(BENCH_DIR)/top/Vkf_refit_tb
	$(call run_bench,top,$(TOP_RUNS),kf_refit_tb)

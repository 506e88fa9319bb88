# ============================================================================
# checks.mk : the project's own checks of the built design
# ============================================================================

CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 3
OPENROAD      ?= openroad
STA           ?= sta
TCLSH         ?= tclsh
YOSYS         ?= yosys
IVERILOG      ?= iverilog
VVP           ?= vvp

# A check prints one verdict line, LABEL: PASS, MISS or FAIL. MISS is a
# target that the design misses, FAIL a check that could not run; both end
# the target with a non-zero status.

# $(call require,LABEL,COMMANDS,FILES) stops the recipe on a missing input
require = for tool in $(2); do \
	    command -v $$tool > /dev/null || { echo "$(1): FAIL: $$tool not found"; exit 1; }; \
	  done; \
	  for file in $(3); do \
	    test -r $$file || { echo "$(1): FAIL: $$file missing"; exit 1; }; \
	  done

# ============================================================================
# Inputs
# ============================================================================

# Final results of both levels, each of which can be given on the command line
TOP_RESULTS    = $(call flow_results,kf_refit,$(TOP_VARIANT))
TILE_NETLIST  ?= $(TILE_RESULTS)/6_final.v
TILE_SPEF     ?= $(TILE_RESULTS)/6_final.spef
TILE_ODB      ?= $(TILE_RESULTS)/6_final.odb
BLOCK_NETLIST ?= $(TOP_RESULTS)/6_final.v
BLOCK_SPEF    ?= $(TOP_RESULTS)/6_final.spef
BLOCK_ODB     ?= $(TOP_RESULTS)/6_final.odb

TILE_MASTER   := kf_tile
TILE_COPIES   := 16

# ASAP7 Liberty by corner, as the platform lists it for the flow's threshold
# voltages. The SRAMs have a typical view only, which serves every corner.
ASAP7_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_VTS     ?= $(ASAP7_USE_VT)
asap7_libs     = $(foreach vt,$(CHECK_VTS),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
		  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
		  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
		  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SRAM_LIBS      = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
SRAM_MODELS    = rtl/sim/fakeram_256x64.sv rtl/sim/fakeram7_64x256.sv

.PHONY: own-checks check-slvt-tile check-slvt-all check-four-state check-flat-timing \
	check-clock-insertion check-utilization check-channels check-scan-shift \
	check-scan-shift-tile check-scan-shift-block check-bad-inputs check-bad-inputs-rtl check-shift-sync check-scan-in-func check-proofs \
	check-random-start check-floorplan-early-top check-floorplan-top check-bad-inputs-floorplan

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

# Every standard cell of the block: its own, and each tile copy's from the
# tile's database. The tile is counted without a limit first.
check-slvt-all:
	@$(call require,SLVT share,$(OPENROAD),$(BLOCK_ODB) $(TILE_ODB))
	@mkdir -p $(CHECKS_DIR)
	@SLVT_ODB=$(TILE_ODB) SLVT_LIMIT=none $(OPENROAD) -no_init -exit scripts/checks/slvt_share.tcl \
	  > $(CHECKS_DIR)/slvt_all_tile.log 2>&1 || \
	  { grep '^SLVT share' $(CHECKS_DIR)/slvt_all_tile.log; echo "SLVT share: FAIL: tile count"; exit 1; }
	@counts=$$(sed -n 's/^SLVT share: \([0-9]*\) of \([0-9]*\) cells.*/\1 \2/p' $(CHECKS_DIR)/slvt_all_tile.log); \
	  [ -n "$$counts" ] || { echo "SLVT share: FAIL: no tile count in $(CHECKS_DIR)/slvt_all_tile.log"; exit 1; }; \
	  SLVT_ODB=$(BLOCK_ODB) SLVT_MACROS="$(TILE_MASTER) $$counts" SLVT_MACRO_COPIES=$(TILE_COPIES) \
	  $(OPENROAD) -no_init -exit scripts/checks/slvt_share.tcl > $(CHECKS_DIR)/slvt_all.log 2>&1; status=$$?; \
	  grep '^SLVT share' $(CHECKS_DIR)/slvt_all.log || echo "SLVT share: FAIL: no result in $(CHECKS_DIR)/slvt_all.log"; \
	  exit $$status

# ============================================================================
# Four-state reset
# ============================================================================

# FOUR_STATE_RTL can name a modified copy of rtl/ to run the bench against.
# The bench drives the block's own test vectors through the ports after
# reset, so a register without reset shows at the handshake outputs even
# where a closed port or a later reset stage hides it while the block idles.
# It also reads every control register by name, because Icarus drops some
# unknowns before they reach a port. FOUR_STATE_PLUSARGS=+ports_only leaves
# out that list.
FOUR_STATE_RTL      ?= rtl
FOUR_STATE_PLUSARGS ?=
FOUR_STATE_DIR      := $(CHECKS_DIR)/four_state
FOUR_STATE_FILES     = $(patsubst rtl/%,$(FOUR_STATE_RTL)/%,$(call design_list,$(TOP_DESIGN),d["files"])) \
                       $(FOUR_STATE_RTL)/sim/fakeram_256x64.sv $(FOUR_STATE_RTL)/sim/fakeram7_64x256.sv
FOUR_STATE_CASES     = tests/cases/refit_beats.hex tests/cases/refit_coef.hex \
                       tests/cases/refit_candidates.hex tests/cases/refit_present.hex

check-four-state:
	@command -v $(IVERILOG) > /dev/null || { echo "FOUR-STATE: FAIL: $(IVERILOG) not found"; exit 1; }
	@command -v $(VVP) > /dev/null || { echo "FOUR-STATE: FAIL: $(VVP) not found"; exit 1; }
	@for file in $(FOUR_STATE_FILES) $(FOUR_STATE_CASES) tb/kf_refit_x_tb.sv; do \
	  test -f $$file || { echo "FOUR-STATE: FAIL: $$file missing"; exit 1; }; \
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
	  { tail -n 20 $(FOUR_STATE_DIR)/build.log; echo "FOUR-STATE: FAIL: build"; exit 1; }
	@$(VVP) -n $(FOUR_STATE_DIR)/kf_refit_x_tb.vvp $(FOUR_STATE_PLUSARGS) > $(FOUR_STATE_DIR)/run.log 2>&1; status=$$?; \
	  last=$$(grep '^FOUR-STATE:' $(FOUR_STATE_DIR)/run.log | tail -n 1); \
	  [ -n "$$last" ] || last="FOUR-STATE: FAIL: no verdict in $(FOUR_STATE_DIR)/run.log"; \
	  grep '^FOUR-STATE: FAIL' $(FOUR_STATE_DIR)/run.log | grep -vxF "$$last" | head -n 5; \
	  echo "$$last"; \
	  [ $$status -eq 0 ] && [ "$${last#FOUR-STATE: PASS}" != "$$last" ]

# ============================================================================
# Random start
# ============================================================================

# The benches of bench.mk, built from the same sources and flags with
# -fno-inline added, and run from random register values: each reset run at
# seeds 1 to RANDOM_START_SEEDS, every other run at seed 1. Without
# -fno-inline, Verilator 5.046 starts at zero every register that it folds
# into a variable of its own while inlining a module (the tile contexts, the
# multiply-add results and the SRAM read ports among them), whatever
# +verilator+rand+reset asks. random_start_probe.sv is bound into such
# modules and prints their registers before the first clock edge. Each of
# them must take more than one value over its copies and seeds, and no two
# seeds of a reset run may give the same start. RANDOM_START_RTL can name a
# modified copy of rtl/, RANDOM_START_TESTS a subset of the bench tests.
RANDOM_START_RTL    ?= rtl
RANDOM_START_SEEDS  ?= 8
RANDOM_START_LEVELS ?= tile top
RANDOM_START_TESTS  ?=
RANDOM_START_FLAGS  ?= -fno-inline
RANDOM_START_DIR     = $(CHECKS_DIR)/random-start
RANDOM_START_PROBE   = scripts/checks/random_start_probe.sv

# bench.mk's names for each level
RANDOM_START_NAME_tile    = TILE
RANDOM_START_NAME_top     = TOP
RANDOM_START_BENCH_tile   = kf_tile_tb
RANDOM_START_BENCH_top    = kf_refit_tb
RANDOM_START_DEFINES_top  = -DRANDOM_START_BLOCK
RANDOM_START_SOURCES_tile = $(patsubst rtl/%,$(RANDOM_START_RTL)/%,$(TILE_SOURCES)) $(RANDOM_START_PROBE)
RANDOM_START_SOURCES_top  = $(patsubst rtl/%,$(RANDOM_START_RTL)/%,$(TOP_SOURCES)) $(RANDOM_START_PROBE)

# bench.mk builds and runs each level, with its file and run lists replaced
# $(call random_start_make,LEVEL,RUNS,TARGET)
random_start_make = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_DIR=$(RANDOM_START_DIR) \
	BENCH_FLAGS="$(BENCH_FLAGS) $(RANDOM_START_FLAGS) $(RANDOM_START_DEFINES_$(1))" \
	$(RANDOM_START_NAME_$(1))_SOURCES="$(RANDOM_START_SOURCES_$(1))" \
	$(RANDOM_START_NAME_$(1))_RUNS="$(2)" $(3)

# One level: build, runs and the probe's registers, summed up in LEVEL.summary
random-start-%:
	@mkdir -p $(RANDOM_START_DIR)
	@rm -f $(RANDOM_START_DIR)/$*.summary
	@runs=; \
	  for run in $($(RANDOM_START_NAME_$*)_RUNS); do \
	    test=$${run#+test=}; test=$${test%%,*}; \
	    [ -z "$(RANDOM_START_TESTS)" ] || echo " $(RANDOM_START_TESTS) " | grep -qF " $$test " || continue; \
	    seeds=1; [ "$$test" != reset ] || seeds=$$(seq 1 $(RANDOM_START_SEEDS)); \
	    for seed in $$seeds; do runs="$$runs $$run,+verilator+rand+reset+2,+verilator+seed+$$seed"; done; \
	  done; \
	  [ -n "$$runs" ] || { echo "RANDOM START: FAIL: no $* run matches '$(RANDOM_START_TESTS)'"; exit 1; }; \
	  binary=$(RANDOM_START_DIR)/$*/V$(RANDOM_START_BENCH_$*); \
	  settings='$(BENCH_FLAGS) $(RANDOM_START_FLAGS) $(RANDOM_START_DEFINES_$*) $(RANDOM_START_SOURCES_$*)'; \
	  [ "$$settings" = "$$(cat $(RANDOM_START_DIR)/$*.settings 2> /dev/null)" ] || rm -f $$binary; \
	  echo "$$settings" > $(RANDOM_START_DIR)/$*.settings; \
	  start=$$(date +%s); \
	  $(call random_start_make,$*,,$$binary) > $(RANDOM_START_DIR)/$*.make.log 2>&1 && test -x $$binary || \
	    { grep -m 5 '%Error' $(RANDOM_START_DIR)/$*.build.log; echo "RANDOM START: FAIL: $* build, see $(RANDOM_START_DIR)/$*.build.log"; exit 1; }; \
	  built=$$(date +%s); \
	  $(call random_start_make,$*,$$runs,bench-$*) > $(RANDOM_START_DIR)/$*.runs.log 2>&1; \
	  finished=$$(date +%s); \
	  count=0; passed=0; silent=0; \
	  for run in $$runs; do \
	    count=$$((count + 1)); \
	    if awk -v run="$$run" '$$1 == run && $$2 == "PASS" { found = 1 } END { exit !found }' \
	      $(RANDOM_START_DIR)/$*.runs.log; then passed=$$((passed + 1)); \
	    else echo "$* $$run: $$(grep -m 1 -E 'BENCH FAIL|%Error' $(RANDOM_START_DIR)/$*/$$run.log 2> /dev/null || echo no verdict)"; fi; \
	    grep -q '^RANDOM START PROBE ' $(RANDOM_START_DIR)/$*/$$run.log 2> /dev/null || silent=$$((silent + 1)); \
	  done; \
	  logs=$$(for run in $$runs; do echo $(RANDOM_START_DIR)/$*/$$run.log; done); \
	  registers=$$(cat $$logs 2> /dev/null | awk '/^RANDOM START PROBE / { \
	      count = split($$4, parts, "."); name = parts[count]; sub(/^probe_/, "", name); \
	      if (!($$4 in paths)) { paths[$$4] = 1; copies[name]++ } \
	      if (!((name, $$5) in seen)) { seen[name, $$5] = 1; values[name]++ } } \
	    END { for (name in copies) { total++; sampled += copies[name]; if (values[name] < 2) fixed = fixed " " name } \
	      printf "%d %d%s", total, sampled, fixed }'); \
	  sampled=$$(echo $$registers | cut -d ' ' -f 1-2); \
	  resets=0; starts=0; \
	  for run in $$runs; do \
	    case $$run in \
	      +test=reset,*) resets=$$((resets + 1)); \
	        echo "$${run%%,+verilator*} $$(grep '^RANDOM START PROBE ' $(RANDOM_START_DIR)/$*/$$run.log 2> /dev/null | md5sum)";; \
	    esac; \
	  done > $(RANDOM_START_DIR)/$*.starts; \
	  starts=$$(sort -u $(RANDOM_START_DIR)/$*.starts | wc -l); \
	  echo "$*: $$passed of $$count runs pass, build $$((built - start)) s, runs $$((finished - built)) s," \
	    "$${sampled% *} registers in $${sampled#* } copies sampled, $$starts different starts in $$resets reset runs"; \
	  status=0; \
	  [ $$passed -eq $$count ] || { echo "RANDOM START: FAIL: $$((count - passed)) of $$count $* runs fail, logs in $(RANDOM_START_DIR)/$*"; status=1; }; \
	  [ $$silent -eq 0 ] || { echo "RANDOM START: FAIL: $$silent $* runs print no probe values"; status=1; }; \
	  [ "$$sampled" = "$$registers" ] || { echo "RANDOM START: FAIL: $* registers at one value in every copy and seed:$${registers#$$sampled}"; status=1; }; \
	  [ $$starts -eq $$resets ] || { echo "RANDOM START: FAIL: $* reset runs start alike at different seeds"; status=1; }; \
	  [ $$status -eq 0 ] && echo "$$count $$((built - start)) $$((finished - built)) $$sampled" > $(RANDOM_START_DIR)/$*.summary; \
	  exit $$status

check-random-start:
	@$(call require,RANDOM START,$(VERILATOR) python3 awk md5sum seq,$(sort $(foreach level,$(RANDOM_START_LEVELS),$(RANDOM_START_SOURCES_$(level)))))
	@$(VERILATOR) --version | sed 's/^/Using /'
	@failed=; \
	  for level in $(RANDOM_START_LEVELS); do \
	    $(MAKE) --no-print-directory random-start-$$level || failed="$$failed $$level"; \
	  done; \
	  [ -z "$$failed" ] || { echo "RANDOM START: FAIL:$$failed, logs in $(RANDOM_START_DIR)"; exit 1; }; \
	  cat $(foreach level,$(RANDOM_START_LEVELS),$(RANDOM_START_DIR)/$(level).summary) > /dev/null || \
	    { echo "RANDOM START: FAIL: no summary in $(RANDOM_START_DIR)"; exit 1; }; \
	  figures=$$(for level in $(RANDOM_START_LEVELS); do echo $$level $$(cat $(RANDOM_START_DIR)/$$level.summary); done | \
	    awk '{ runs += $$2; build += $$3; time += $$4; copies += $$6; split_runs = split_runs sep $$1 " " $$2; sep = ", " } \
	      END { printf "%d runs pass (%s), %d sampled registers start random, build %d s, runs %d s", \
	        runs, split_runs, copies, build, time }'); \
	  echo "RANDOM START: PASS: $$figures, reset runs at seeds 1 to $(RANDOM_START_SEEDS) and the rest at seed 1"

# ============================================================================
# Flat timing
# ============================================================================

# One sta session for each corner and mode, since several corners in one
# session mix the latencies of generated clocks. A session of the whole
# block reads about 800,000 cells and 17 SPEF files, takes about ten
# minutes and 14 GB, so FLAT_JOBS sessions at a time need that many times
# the memory.
FLAT_DIR              = $(CHECKS_DIR)/flat
FLAT_CORNERS         ?= slow fast
FLAT_MODES           ?= func shift
FLAT_TIMEOUT         ?= 3600
FLAT_JOBS            ?= 1
FLAT_UNANNOTATED_MAX ?= 10
FLAT_LIBERTY_slow     = $(call asap7_libs,SS) $(SRAM_LIBS)
FLAT_LIBERTY_fast     = $(call asap7_libs,FF) $(SRAM_LIBS)
FLAT_SDC_func        ?= constraints/kf_refit_func.sdc constraints/kf_refit_func_scan.sdc
FLAT_SDC_shift       ?= constraints/kf_refit_shift.sdc
FLAT_CUT_FROM_func   ?= scan_in[*]
FLAT_CUT_FROM_shift  ?=
FLAT_SCRIPTS          = scripts/checks/flat_timing.tcl $(FLAT_SDC_func) $(FLAT_SDC_shift)
FLAT_INPUTS           = $(BLOCK_NETLIST) $(BLOCK_SPEF) $(TILE_NETLIST) $(TILE_SPEF)
FLAT_SESSIONS         = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode).summary))
FLAT_CLOCK_SESSIONS   = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)_func.summary)

# Shift mode holds scan_en at the scan flip-flops, see flat_timing.tcl
$(FLAT_DIR)/%.summary: $(FLAT_INPUTS) $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_DIR)
	@corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	  echo "Flat timing: $$corner $$mode session, log in $(FLAT_DIR)/$*.log"; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	  FLAT_LIBERTY="$(if $(filter slow_%,$*),$(FLAT_LIBERTY_slow),$(FLAT_LIBERTY_fast))" \
	  FLAT_BLOCK_NETLIST=$(BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(BLOCK_SPEF) \
	  FLAT_TILE_NETLIST=$(TILE_NETLIST) FLAT_TILE_SPEF=$(TILE_SPEF) \
	  FLAT_SDC="$(FLAT_SDC_$(lastword $(subst _, ,$*)))" FLAT_CUT_FROM="$(FLAT_CUT_FROM_$(lastword $(subst _, ,$*)))" \
	  FLAT_TOP=kf_refit \
	  FLAT_TILE=$(TILE_MASTER) FLAT_TILE_COUNT=$(TILE_COPIES) \
	  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_ENABLE_AT_FLOPS=$(if $(filter %_shift,$*),scan_en) \
	  timeout $(FLAT_TIMEOUT) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	    scripts/checks/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; status=$$?; \
	  [ $$status -eq 124 ] && echo "FLAT TIMING: FAIL: $* timed out after $(FLAT_TIMEOUT) s"; \
	  grep '^FLAT TIMING: FAIL' $(FLAT_DIR)/$*.log; \
	  [ $$status -eq 0 ] && [ -f $@ ] || \
	    { grep -m 5 -i 'error' $(FLAT_DIR)/$*.log; echo "FLAT TIMING: FAIL: $* session, see $(FLAT_DIR)/$*.log"; exit 1; }

check-flat-timing:
	@$(call require,FLAT TIMING,$(STA) $(TCLSH) timeout,$(FLAT_INPUTS) $(FLAT_SCRIPTS))
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_SESSIONS)
	@$(TCLSH) scripts/checks/flat_report.tcl timing $(CHECKS_DIR)/flat_timing.txt $(FLAT_SESSIONS)

# ============================================================================
# Clock insertion and skew
# ============================================================================

# Read from the functional sessions of the flat timing
CLOCK_INSERTION_MAX ?= 595
CLOCK_SKEW_MAX      ?= 100

check-clock-insertion:
	@$(call require,CLOCK INSERTION,$(STA) $(TCLSH) timeout,$(FLAT_INPUTS) $(FLAT_SCRIPTS))
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_CLOCK_SESSIONS)
	@$(TCLSH) scripts/checks/flat_report.tcl clock $(CHECKS_DIR)/clock_insertion.txt \
	  $(CLOCK_INSERTION_MAX) $(CLOCK_SKEW_MAX) $(FLAT_CLOCK_SESSIONS)

# ============================================================================
# Tile utilization and channels
# ============================================================================

UTILIZATION_TARGET    ?= 58.0
UTILIZATION_TOLERANCE ?= 1.0
CHANNEL_MAX           ?= 12.0

check-utilization:
	@$(call require,UTILIZATION,$(OPENROAD),$(TILE_ODB))
	@mkdir -p $(CHECKS_DIR)
	@FLOOR_CHECK=utilization FLOOR_ODB=$(TILE_ODB) FLOOR_TARGET=$(UTILIZATION_TARGET) \
	  FLOOR_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(OPENROAD) -no_init -exit scripts/checks/floorplan_figures.tcl > $(CHECKS_DIR)/utilization.log 2>&1; \
	  status=$$?; grep '^UTILIZATION' $(CHECKS_DIR)/utilization.log || \
	    echo "UTILIZATION: FAIL: no result in $(CHECKS_DIR)/utilization.log"; \
	  exit $$status

check-channels:
	@$(call require,CHANNELS,$(OPENROAD),$(BLOCK_ODB))
	@mkdir -p $(CHECKS_DIR)
	@FLOOR_CHECK=channels FLOOR_ODB=$(BLOCK_ODB) FLOOR_MASTER=$(TILE_MASTER) FLOOR_COPIES=$(TILE_COPIES) \
	  FLOOR_LIMIT=$(CHANNEL_MAX) \
	  $(OPENROAD) -no_init -exit scripts/checks/floorplan_figures.tcl > $(CHECKS_DIR)/channels.log 2>&1; \
	  status=$$?; grep '^CHANNELS\|^  ' $(CHECKS_DIR)/channels.log || \
	    echo "CHANNELS: FAIL: no result in $(CHECKS_DIR)/channels.log"; \
	  exit $$status

# ============================================================================
# Block floorplan rules
# ============================================================================

# check_floorplan.tcl's block rules, on the block's flow settings. Before
# there is a placed block, floorplan_early.tcl builds the outline, tracks,
# pins and macros on the early netlist with the flow scripts in
# FLOORPLAN_SCRIPTS, and the rules on scan cells, chains and placed cells
# are not judged. The block's final database gets every rule.
FLOORPLAN_DIR          = $(CHECKS_DIR)/floorplan
FLOORPLAN_SCRIPTS     ?= scripts/flow
FLOORPLAN_VIEWS       ?= $(FLOORPLAN_DIR)/views
EARLY_NETLIST         ?= build/early/kf_refit_synth.v
EARLY_TILE_ODB        ?= $(TILE_RESULTS)/3_place.odb
EARLY_ODB              = $(FLOORPLAN_DIR)/kf_refit_early.odb
FLOORPLAN_RULES        = design routing_layer_setting routing_layer_database pin_layers pin_west pin_east \
			 pin_clock_corner tile_count tile_orientation tile_rows bank_orientation
FLOORPLAN_PLACED_RULES = $(FLOORPLAN_RULES) scan_cells scan_coverage scan_enable keepout_macros

# $(call floorplan_orfs,VARIANT,VIEWS) runs ORFS on the block's config, with
# its folders under FLOORPLAN_DIR. The config finds TOP_RTL by a Python call
# at each of its many uses, about 10 s per session, and these sessions read
# no RTL, so the early netlist takes its place.
floorplan_orfs = $(call orfs,kf_refit,$(1)) WORK_HOME=$(abspath $(FLOORPLAN_DIR)/orfs) \
	TILE_VIEWS=$(abspath $(2)) TOP_RTL=$(abspath $(EARLY_NETLIST)) NUM_CORES=1

# $(call floorplan_verdict,LABEL,LOG,STATUS,RULES): every rule in RULES
# passed, none failed, and the script reached its own verdict
floorplan_verdict = grep -E '^(PASS|FAIL|NOT JUDGED) ' $(2); \
	failures=$$(grep -c '^FAIL ' $(2)); missing=; \
	for rule in $(4); do grep -q "^PASS  $$rule:" $(2) || missing="$$missing $$rule"; done; \
	if [ $(3) -eq 0 ] && [ $$failures -eq 0 ] && [ -z "$$missing" ] && \
	   grep -q '^check_floorplan: every check passed' $(2); then \
	  echo "$(1): PASS: $$(grep -c '^PASS ' $(2)) rules pass, $$(grep -c '^NOT JUDGED ' $(2)) not judged"; \
	elif [ $$failures -gt 0 ]; then \
	  echo "$(1): FAIL: $$failures rules fail, log $(2)"; exit 1; \
	else \
	  grep -m 5 -E 'ERROR|Error' $(2); \
	  echo "$(1): FAIL: no verdict (status $(3), no PASS line for:$$missing), log $(2)"; exit 1; \
	fi

# No routed tile exists in CI, so the placed tile's abstract stands in for
# its views (scripts/checks/tile_abstract.tcl)
$(FLOORPLAN_VIEWS)/kf_tile.lef: $(EARLY_TILE_ODB) scripts/checks/tile_abstract.tcl
	@mkdir -p $(dir $@)
	@ABSTRACT_ODB=$< ABSTRACT_LEF=$(dir $@)kf_tile_part.lef $(OPENROAD) -no_init -exit scripts/checks/tile_abstract.tcl \
	  > $(dir $@)tile_abstract.log 2>&1 && test -s $(dir $@)kf_tile_part.lef && mv $(dir $@)kf_tile_part.lef $@ || \
	  { tail -n 5 $(dir $@)tile_abstract.log; echo "FLOORPLAN EARLY: FAIL: no tile abstract from $<"; exit 1; }

check-floorplan-early-top:
	@$(call require,FLOORPLAN EARLY,$(OPENROAD),$(EARLY_NETLIST) $(EARLY_TILE_ODB) scripts/checks/floorplan_early.tcl \
	  $(addprefix $(FLOORPLAN_SCRIPTS)/,top_floorplan.tcl top_geometry.tcl top_pins.tcl top_macros.tcl))
	@$(MAKE) -s --no-print-directory $(FLOORPLAN_VIEWS)/kf_tile.lef
	@mkdir -p $(FLOORPLAN_DIR)
	@rm -f $(EARLY_ODB)
	@$(call floorplan_orfs,early,$(FLOORPLAN_VIEWS)) FLOW_SCRIPTS=$(abspath $(FLOORPLAN_SCRIPTS)) \
	  EARLY_NETLIST=$(abspath $(EARLY_NETLIST)) CHECK_ODB=$(abspath $(EARLY_ODB)) CHECK_STAGE=floorplan \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/checks/floorplan_early.tcl RUN_LOG_NAME_STEM=floorplan_early \
	  > $(FLOORPLAN_DIR)/floorplan_early.log 2>&1; status=$$?; \
	  test -f $(EARLY_ODB) || \
	    { grep -m 5 -E 'ERROR|Error' $(FLOORPLAN_DIR)/floorplan_early.log; \
	      echo "FLOORPLAN EARLY: FAIL: no floorplan from $(FLOORPLAN_SCRIPTS), log $(FLOORPLAN_DIR)/floorplan_early.log"; exit 1; }; \
	  $(call floorplan_verdict,FLOORPLAN EARLY,$(FLOORPLAN_DIR)/floorplan_early.log,$$status,$(FLOORPLAN_RULES))

# The views are not read, but the block's config needs TILE_VIEWS
check-floorplan-top:
	@$(call require,FLOORPLAN TOP,$(OPENROAD),$(BLOCK_ODB))
	@mkdir -p $(FLOORPLAN_DIR)
	@$(call floorplan_orfs,$(TOP_VARIANT),$(TILE_VIEWS)) CHECK_ODB=$(abspath $(BLOCK_ODB)) \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_top \
	  > $(FLOORPLAN_DIR)/check_top.log 2>&1; status=$$?; \
	  $(call floorplan_verdict,FLOORPLAN TOP,$(FLOORPLAN_DIR)/check_top.log,$$status,$(FLOORPLAN_PLACED_RULES))

# ============================================================================
# Scan shift
# ============================================================================

# Gate-level shift through every chain in Verilator, with cell models read
# from the typical Liberty. Registers start from random values, which stand
# in for X in a two-state simulator: a stage that passes its own old state
# breaks the pattern.
SCAN_DIR        = $(CHECKS_DIR)/scan_shift
SCAN_LIBS       = $(call asap7_libs,TT)
SCAN_SEED      ?= 1
SCAN_TIMEOUT   ?= 1800
# The block's C++ (over 400 MB) compiles in a third of the time without
# optimization, and the shift runs in under a minute all the same. The
# DFG pass takes two of Verilator's eight minutes on the block.
SCAN_FLAGS      = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		  -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j $(CHECK_THREADS) \
		  --top-module scan_shift_tb

# Functional models from Liberty, and the clock gates, which read_liberty
# leaves out, as an enable latch open while the clock is low
$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	@mkdir -p $(SCAN_DIR)
	@$(YOSYS) -q -p "$(foreach file,$(SCAN_LIBS),read_liberty -ignore_miss_func -overwrite $(file);) \
	  write_verilog -noattr $@.part" > $(SCAN_DIR)/cells.log 2>&1 || \
	  { tail -n 5 $(SCAN_DIR)/cells.log; echo "SCAN SHIFT: FAIL: cell models"; exit 1; }
	@for cell in $$(zcat -f $(SCAN_LIBS) | sed -n 's/^\s*cell\s*(\s*"\{0,1\}\(ICG[A-Za-z0-9_]*\).*/\1/p' | sort -u); do \
	  printf '%s\n' \
	    "module $$cell (input wire CLK, input wire ENA, input wire SE, output wire GCLK);" \
	    '  reg enable;' \
	    '  always_latch if (!CLK) enable = ENA | SE;' \
	    '  assign GCLK = CLK & enable;' \
	    'endmodule'; \
	done >> $@.part
	@grep -q '^module ICG' $@.part || { echo "SCAN SHIFT: FAIL: no clock gate cells in the Liberty"; exit 1; }
	@mv $@.part $@

# $(call scan_run,LEVEL,TOP,CHAINS,DEFINES,FILES,FLOPS)
define scan_run
	@mkdir -p $(SCAN_DIR)/$(1)
	@start=$$(date +%s); \
	  $(VERILATOR) $(SCAN_FLAGS) -DSCAN_TOP=$(2) -DSCAN_CHAINS=$(3) $(4) --Mdir $(SCAN_DIR)/$(1)/obj \
	    $(SCAN_DIR)/cells.v $(5) scripts/checks/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/build.log 2>&1 || \
	    { grep -m 5 '%Error' $(SCAN_DIR)/$(1)/build.log; echo "SCAN SHIFT: FAIL: $(1) build"; exit 1; }; \
	  built=$$(date +%s); \
	  flops=$(6); \
	  [ "$$flops" -gt 0 ] 2> /dev/null || { echo "SCAN SHIFT: FAIL: no scan flip-flops counted in the $(1) netlist"; exit 1; }; \
	  timeout $(SCAN_TIMEOUT) $(SCAN_DIR)/$(1)/obj/Vscan_shift_tb +flops=$$flops +cycles=$$((flops + 1024)) \
	    +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_DIR)/$(1)/run.log 2>&1; status=$$?; \
	  done=$$(date +%s); \
	  grep '^Chain\|^SCAN SHIFT' $(SCAN_DIR)/$(1)/run.log | sed 's/^/$(1) /'; \
	  echo "$(1): build $$((built - start)) s, shift $$((done - built)) s"; \
	  last=$$(grep '^SCAN SHIFT' $(SCAN_DIR)/$(1)/run.log | tail -n 1); \
	  [ $$status -eq 0 ] && [ "$${last#SCAN SHIFT: PASS}" != "$$last" ] || \
	    { echo "SCAN SHIFT: FAIL: $(1) chains, see $(SCAN_DIR)/$(1)/run.log"; exit 1; }
endef

# The netlists name SDFH scan flip-flops one instance a line
scan_count = $$(grep -c '^ *SDFH' $(1))

check-scan-shift-tile: $(SCAN_DIR)/cells.v
	@$(call require,SCAN SHIFT,$(VERILATOR) timeout,$(TILE_NETLIST))
	$(call scan_run,tile,$(TILE_MASTER),4,,$(TILE_NETLIST),$(call scan_count,$(TILE_NETLIST)))

check-scan-shift-block: $(SCAN_DIR)/cells.v
	@$(call require,SCAN SHIFT,$(VERILATOR) timeout,$(BLOCK_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS))
	$(call scan_run,block,kf_refit,16,-DSCAN_TEST_MODE,$(SRAM_MODELS) $(TILE_NETLIST) $(BLOCK_NETLIST),$$(( $(call scan_count,$(BLOCK_NETLIST)) + $(TILE_COPIES) * $(call scan_count,$(TILE_NETLIST)) )))

check-scan-shift:
	@$(MAKE) --no-print-directory check-scan-shift-tile
	@$(MAKE) --no-print-directory check-scan-shift-block
	@echo "SCAN SHIFT: PASS: tile $$(sed -n 's/^SCAN SHIFT: PASS: //p' $(SCAN_DIR)/tile/run.log)," \
	  "block $$(sed -n 's/^SCAN SHIFT: PASS: //p' $(SCAN_DIR)/block/run.log)"

# ============================================================================
# Bad inputs
# ============================================================================

# Each check must fail on these. The layout cases need the flow's results:
# a missing netlist, a scan chain cut at one flip-flop, a file that is no
# database, and a database without the tiles. The RTL cases need no build,
# so CI runs them: the synchronizer proof with test_mode at 0, a crossbar
# without its realignment term, a candidate skid buffer whose second entry
# has no reset, a load stage whose load flags have no reset, tile pending
# flags without reset, and the tile bench built without -fno-inline. The skid
# buffer runs with the port checks alone. Its X stays hidden while the
# ring is not ready, because candidate_ready is then held low. The load
# flags never show an X at a port in Icarus, and only the bench's list of
# control registers finds them. The tile bench passes the pending flags
# from a zero start, so only a random start finds them. Both random-start
# cases run the tile's reset runs alone at two seeds.
BAD_DIR = $(CHECKS_DIR)/bad

# $(call expect_failure,DESCRIPTION,COMMAND)
expect_failure = echo "Bad input: $(1)"; \
	if $(2) > $(BAD_DIR)/last.log 2>&1; then \
	  echo "  passed, which is wrong"; failed=1; \
	else \
	  grep -E ': (FAIL|MISS)' $(BAD_DIR)/last.log | sed -n '1p;$$p' | uniq | sed 's/^/  /'; \
	fi

check-bad-inputs:
	@mkdir -p $(BAD_DIR)
	@sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(TILE_NETLIST) > $(BAD_DIR)/kf_tile_cut_chain.v
	@printf 'not a database\n' > $(BAD_DIR)/junk.odb
	@sed -e "0,/\.D([^)]*)/s//.D(scan_in[8])/" $(BLOCK_NETLIST) > $(BAD_DIR)/kf_refit_scan_in_logic.v
	@sed -e "s/\.SE([^)]*)/.SE(1'b1)/g" $(TILE_NETLIST) > $(BAD_DIR)/kf_tile_se_high.v
	@sed -e '0,/^endmodule/s//  BUFx2_ASAP7_75t_R extra_buffer (extra_net, scan_in[0]);\nendmodule/' $(TILE_NETLIST) > $(BAD_DIR)/kf_tile_positional.v
	@sed -e 's/^if {!\[info exists ::env(FREE_SCAN_ENABLE)\]}/if {[info exists ::env(FREE_SCAN_ENABLE)]}/' \
	  constraints/kf_refit_func.sdc > $(BAD_DIR)/kf_refit_func_flow_case.sdc
	@printf 'set_false_path -from [get_ports {scan_in[*] stub_valid}]\n' > $(BAD_DIR)/kf_refit_func_wide.sdc
	@! cmp -s $(BLOCK_NETLIST) $(BAD_DIR)/kf_refit_scan_in_logic.v && ! cmp -s $(TILE_NETLIST) $(BAD_DIR)/kf_tile_se_high.v && \
	  ! cmp -s $(TILE_NETLIST) $(BAD_DIR)/kf_tile_positional.v && \
	  ! cmp -s constraints/kf_refit_func.sdc $(BAD_DIR)/kf_refit_func_flow_case.sdc || \
	  { echo "Bad input: FAIL: the scan_in netlist and SDC edits changed nothing"; exit 1; }
	@failed=0; \
	  $(call expect_failure,missing block netlist, \
	    $(MAKE) --no-print-directory check-flat-timing BLOCK_NETLIST=$(BAD_DIR)/missing.v CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile scan chain cut at its first flip-flop, \
	    $(MAKE) --no-print-directory check-scan-shift-tile TILE_NETLIST=$(BAD_DIR)/kf_tile_cut_chain.v CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile database that is no database, \
	    $(MAKE) --no-print-directory check-utilization TILE_ODB=$(BAD_DIR)/junk.odb CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile database in place of the block's, \
	    $(MAKE) --no-print-directory check-channels BLOCK_ODB=$(TILE_ODB) CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile database in place of the block's, \
	    $(MAKE) --no-print-directory check-slvt-all BLOCK_ODB=$(TILE_ODB) CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile database in place of the block's, \
	    $(MAKE) --no-print-directory check-floorplan-top BLOCK_ODB=$(TILE_ODB) CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,scan_in[8] driving a logic input of the block, \
	    $(MAKE) --no-print-directory check-scan-in-func BLOCK_NETLIST=$(BAD_DIR)/kf_refit_scan_in_logic.v CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile flip-flops with SE tied to 1, \
	    $(MAKE) --no-print-directory check-scan-in-func TILE_NETLIST=$(BAD_DIR)/kf_tile_se_high.v CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,shift SDC in place of the functional one, \
	    $(MAKE) --no-print-directory check-scan-in-func SCAN_IN_SDC="constraints/kf_refit_shift.sdc constraints/kf_refit_func_scan.sdc" CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,functional SDC holding scan_en only in the flow's branch, \
	    $(MAKE) --no-print-directory check-scan-in-func SCAN_IN_SDC="$(BAD_DIR)/kf_refit_func_flow_case.sdc constraints/kf_refit_func_scan.sdc" CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,scan input exception widened to stub_valid, \
	    $(MAKE) --no-print-directory check-scan-in-func SCAN_IN_SDC="constraints/kf_refit_func.sdc $(BAD_DIR)/kf_refit_func_wide.sdc" CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile netlist with a buffer connected by position on scan_in, \
	    $(MAKE) --no-print-directory check-scan-in-func TILE_NETLIST=$(BAD_DIR)/kf_tile_positional.v CHECKS_DIR=$(BAD_DIR)/run); \
	  $(MAKE) --no-print-directory check-bad-inputs-rtl || failed=1; \
	  exit $$failed

check-bad-inputs-rtl:
	@mkdir -p $(BAD_DIR)
	@rm -rf $(BAD_DIR)/rtl_no_realign && cp -r rtl $(BAD_DIR)/rtl_no_realign
	@sed -i 's/= stale | read1_realign_q | unwritten/= stale | 1'"'"'b0 | unwritten/' $(BAD_DIR)/rtl_no_realign/kf_crossbar.sv
	@rm -rf $(BAD_DIR)/rtl_no_tail_reset && cp -r rtl $(BAD_DIR)/rtl_no_tail_reset
	@sed -i "/^      tail_valid_q <= 1'b0;$$/d" $(BAD_DIR)/rtl_no_tail_reset/kf_candidate_port.sv
	@! cmp -s rtl/kf_candidate_port.sv $(BAD_DIR)/rtl_no_tail_reset/kf_candidate_port.sv || \
	  { echo "Bad input: FAIL: the reset of tail_valid_q was not found in rtl/kf_candidate_port.sv"; exit 1; }
	@rm -rf $(BAD_DIR)/rtl_no_load_reset && cp -r rtl $(BAD_DIR)/rtl_no_load_reset
	@sed -i "/^      load_valid_q <= '0;$$/d" $(BAD_DIR)/rtl_no_load_reset/kf_load_stage.sv
	@! cmp -s rtl/kf_load_stage.sv $(BAD_DIR)/rtl_no_load_reset/kf_load_stage.sv || \
	  { echo "Bad input: FAIL: the reset of load_valid_q was not found in rtl/kf_load_stage.sv"; exit 1; }
	@rm -rf $(BAD_DIR)/rtl_no_pending_reset && cp -r rtl $(BAD_DIR)/rtl_no_pending_reset
	@sed -i "/^      pending  <= '0;$$/d" $(BAD_DIR)/rtl_no_pending_reset/kf_tile_control.sv
	@! cmp -s rtl/kf_tile_control.sv $(BAD_DIR)/rtl_no_pending_reset/kf_tile_control.sv || \
	  { echo "Bad input: FAIL: the reset of pending was not found in rtl/kf_tile_control.sv"; exit 1; }
	@failed=0; \
	  $(call expect_failure,synchronizer proof with test_mode at 0, \
	    $(MAKE) --no-print-directory check-shift-sync PROOF_TEST_MODE=0 CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,crossbar without the realignment term, \
	    $(MAKE) --no-print-directory check-proofs PROOF_RTL=$(BAD_DIR)/rtl_no_realign CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,candidate skid buffer with tail_valid_q not reset (ports only), \
	    $(MAKE) --no-print-directory check-four-state FOUR_STATE_RTL=$(BAD_DIR)/rtl_no_tail_reset \
	      FOUR_STATE_PLUSARGS=+ports_only CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,load stages with load_valid_q not reset, \
	    $(MAKE) --no-print-directory check-four-state FOUR_STATE_RTL=$(BAD_DIR)/rtl_no_load_reset CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile control with pending not reset (random start), \
	    $(MAKE) --no-print-directory check-random-start RANDOM_START_RTL=$(BAD_DIR)/rtl_no_pending_reset \
	      RANDOM_START_LEVELS=tile RANDOM_START_TESTS=reset RANDOM_START_SEEDS=2 CHECKS_DIR=$(BAD_DIR)/run); \
	  $(call expect_failure,tile bench built without -fno-inline (random start), \
	    $(MAKE) --no-print-directory check-random-start RANDOM_START_FLAGS= \
	      RANDOM_START_LEVELS=tile RANDOM_START_TESTS=reset RANDOM_START_SEEDS=2 CHECKS_DIR=$(BAD_DIR)/run); \
	  exit $$failed

# The block's floorplan rules on copies of the flow scripts, each edited so
# that one rule must fail: the results on the west edge, the west ports on
# the east edge, the clock at the southeast corner, every second edge pin on
# M8, the north tile row numbered east to west, the south row upright, and
# each stub bank pair turned away from its channel. A missing netlist and a
# pin script that stops on a Tcl error must fail as well.
FLOORPLAN_BAD_DIR = $(BAD_DIR)/floorplan

# $(call expect_rule,DESCRIPTION,RULE,COMMAND): COMMAND fails with RULE's FAIL line
expect_rule = echo "Bad input: $(1)"; \
	if $(3) > $(BAD_DIR)/last.log 2>&1; then \
	  echo "  passed, which is wrong"; failed=1; \
	elif grep -q '^FAIL  $(2):' $(BAD_DIR)/last.log; then \
	  grep '^FAIL  $(2):' $(BAD_DIR)/last.log | sed 's/^/  /'; \
	else \
	  echo "  failed, but not on $(2):"; grep -E '^FAIL|: FAIL' $(BAD_DIR)/last.log | sed 's/^/    /'; failed=1; \
	fi

# $(call floorplan_bad,NAME) runs the early floorplan check on copy NAME
floorplan_bad = $(MAKE) --no-print-directory check-floorplan-early-top FLOORPLAN_SCRIPTS=$(FLOORPLAN_BAD_DIR)/$(1) \
	FLOORPLAN_VIEWS=$(FLOORPLAN_VIEWS) CHECKS_DIR=$(FLOORPLAN_BAD_DIR)/run

check-bad-inputs-floorplan:
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@for copy in results_west inputs_east clock_southeast pins_m8 row_reversed row_upright banks_away pins_error; do \
	  rm -rf $(FLOORPLAN_BAD_DIR)/$$copy && cp -r scripts/flow $(FLOORPLAN_BAD_DIR)/$$copy || exit 1; \
	done
	@sed -i 's/^top_place_edge $$east_ports $$die_x1 /top_place_edge $$east_ports $$die_x0 /' \
	  $(FLOORPLAN_BAD_DIR)/results_west/top_pins.tcl
	@sed -i 's/^top_place_edge $$west_ports $$die_x0 /top_place_edge $$west_ports $$die_x1 /' \
	  $(FLOORPLAN_BAD_DIR)/inputs_east/top_pins.tcl
	@sed -i 's/^set clock_x \[expr {$$die_x0 + /set clock_x [expr {$$die_x1 - /' \
	  $(FLOORPLAN_BAD_DIR)/clock_southeast/top_pins.tcl
	@sed -i 's/-layer M6 -location \[list $$x $$y\] -pin_size {0.240 0.032}/-layer M8 -location [list $$x $$y] -pin_size {0.240 0.040}/' \
	  $(FLOORPLAN_BAD_DIR)/pins_m8/top_pins.tcl
	@sed -i 's/set column \[expr {$$index % $$columns}\]/set column [expr {$$index < $$columns ? $$columns - 1 - $$index : $$index % $$columns}]/' \
	  $(FLOORPLAN_BAD_DIR)/row_reversed/top_geometry.tcl
	@sed -i 's/\[expr {$$band_y0 - $$tile_height}\] MX\]/[expr {$$band_y0 - $$tile_height}] R0]/' \
	  $(FLOORPLAN_BAD_DIR)/row_upright/top_geometry.tcl
	@sed -i 's/lappend bank_sites \[list $$x0 $$bank_y MY\]/lappend bank_sites [list $$x0 $$bank_y R0]/' \
	  $(FLOORPLAN_BAD_DIR)/banks_away/top_geometry.tcl
	@sed -i 's/^set pin_inset 2.0$$/set pin_inset [no_such_command]/' $(FLOORPLAN_BAD_DIR)/pins_error/top_pins.tcl
	@for edit in results_west/top_pins.tcl inputs_east/top_pins.tcl clock_southeast/top_pins.tcl pins_m8/top_pins.tcl \
	    row_reversed/top_geometry.tcl row_upright/top_geometry.tcl banks_away/top_geometry.tcl pins_error/top_pins.tcl; do \
	  ! cmp -s scripts/flow/$${edit#*/} $(FLOORPLAN_BAD_DIR)/$$edit || \
	    { echo "Bad input: FAIL: the edit of $(FLOORPLAN_BAD_DIR)/$$edit changed nothing"; exit 1; }; \
	done
	@failed=0; \
	  $(call expect_failure,missing early netlist, \
	    $(MAKE) --no-print-directory check-floorplan-early-top EARLY_NETLIST=$(FLOORPLAN_BAD_DIR)/missing.v \
	      CHECKS_DIR=$(FLOORPLAN_BAD_DIR)/run); \
	  $(call expect_failure,pin script stopping on a Tcl error,$(call floorplan_bad,pins_error)); \
	  $(call expect_rule,results on the west edge,pin_east,$(call floorplan_bad,results_west)); \
	  $(call expect_rule,every west port on the east edge,pin_west,$(call floorplan_bad,inputs_east)); \
	  $(call expect_rule,clock at the southeast corner,pin_clock_corner,$(call floorplan_bad,clock_southeast)); \
	  $(call expect_rule,every second edge pin on M8 instead of M6,pin_layers,$(call floorplan_bad,pins_m8)); \
	  $(call expect_rule,north tile row numbered east to west,tile_rows,$(call floorplan_bad,row_reversed)); \
	  $(call expect_rule,south tile row upright instead of mirrored,tile_orientation,$(call floorplan_bad,row_upright)); \
	  $(call expect_rule,each bank pair with its west bank upright,bank_orientation,$(call floorplan_bad,banks_away)); \
	  exit $$failed

# ============================================================================
# Shift-mode exception
# ============================================================================

# The shift SDC does not time the reset synchronizer's flip-flops. The proof:
# with test_mode at 1 the synchronizer's only output equals rst_n whatever
# its flip-flops hold, so nothing they capture is observed. PROOF_TEST_MODE=0
# is the bad input on which the proof must fail.
PROOF_TEST_MODE ?= 1

check-shift-sync:
	@command -v $(YOSYS) > /dev/null || { echo "SHIFT SYNC: FAIL: $(YOSYS) not found"; exit 1; }
	@test -f rtl/kf_reset_sync.sv || { echo "SHIFT SYNC: FAIL: rtl/kf_reset_sync.sv missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@if $(YOSYS) -q -l $(CHECKS_DIR)/shift_sync.log -p "read_slang rtl/kf_reset_sync.sv; \
	    prep -top kf_reset_sync; expose -evert-dff; opt_clean; \
	    sat -set test_mode $(PROOF_TEST_MODE) -prove rst_sync_n rst_n -verify" > /dev/null 2>&1 \
	  && grep -q "SUCCESS!" $(CHECKS_DIR)/shift_sync.log; then \
	  echo "SHIFT SYNC: PASS: with test_mode at $(PROOF_TEST_MODE), rst_sync_n equals rst_n for every state of the synchronizer"; \
	else \
	  echo "SHIFT SYNC: FAIL: rst_sync_n depends on the synchronizer with test_mode at $(PROOF_TEST_MODE) (log $(CHECKS_DIR)/shift_sync.log)"; exit 1; \
	fi

# ============================================================================
# Functional-mode exception
# ============================================================================

# The functional SDC cuts the paths from scan_in (kf_refit_func_scan.sdc).
# The proof, on the routed netlists of both levels: each scan_in bit reaches,
# through buffers and inverters only, nothing but SI pins of scan
# flip-flops, each of which takes SE from scan_en through buffers alone,
# and the functional SDC files, run in tclsh as sign-off reads them, hold
# scan_en at 0 and cut no other path in full.
SCAN_IN_SDC     ?= constraints/kf_refit_func.sdc constraints/kf_refit_func_scan.sdc
SCAN_IN_LIBERTY  = $(call asap7_libs,SS) $(SRAM_LIBS)

check-scan-in-func:
	@$(call require,SCAN IN FUNC,python3 tclsh,$(BLOCK_NETLIST) $(TILE_NETLIST) $(SCAN_IN_SDC) $(SCAN_IN_LIBERTY))
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/checks/scan_in_func.py --block $(BLOCK_NETLIST) --tile $(TILE_NETLIST) \
	  --tile-master $(TILE_MASTER) --sdc $(SCAN_IN_SDC) --liberty $(SCAN_IN_LIBERTY) \
	  > $(CHECKS_DIR)/scan_in_func.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/scan_in_func.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN IN FUNC: PASS' $(CHECKS_DIR)/scan_in_func.log || \
	    { grep -q '^SCAN IN FUNC: FAIL' $(CHECKS_DIR)/scan_in_func.log || echo "SCAN IN FUNC: FAIL: no verdict"; exit 1; }

# ============================================================================
# Bounded proofs
# ============================================================================

# SymbiYosys runs on a wrapper that resets the design once and then drives
# its inputs freely. PROOF_RTL can name a modified copy of rtl/ on which a
# proof must fail. A run that ends without a readable PASS or FAIL fails.
PROOF_RTL     ?= rtl
PROOF_DIR      = $(CHECKS_DIR)/proofs
PROOF_TIMEOUT ?= 120

# $(call proof_run,LABEL,NAME,DEPTH,STATEMENT)
define proof_run
	@mkdir -p $(PROOF_DIR)
	@rm -rf $(PROOF_DIR)/$(2) $(PROOF_DIR)/$(2).log
	@start=$$(date +%s); \
	  PROOF_RTL=$(PROOF_RTL) timeout $(PROOF_TIMEOUT) sby -f -d $(PROOF_DIR)/$(2) tests/proofs/$(2).sby \
	    > $(PROOF_DIR)/$(2).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(cat $(PROOF_DIR)/$(2)/status 2> /dev/null | cut -d ' ' -f 1); \
	  if [ $$status -eq 0 ] && [ "$$result" = PASS ] && \
	     grep -q 'Checking assertions in step $(3)\.\.' $(PROOF_DIR)/$(2).log; then \
	    echo "PROOF $(1): PASS: $(4), bounded at $(3) cycles after reset ($$seconds s)"; \
	  elif [ "$$result" = FAIL ]; then \
	    grep 'failed assertion' $(PROOF_DIR)/$(2).log | sed 's/^.*summary: */  /'; \
	    echo "PROOF $(1): FAIL: counterexample in $(PROOF_DIR)/$(2)/engine_0/trace.vcd ($$seconds s)"; exit 1; \
	  else \
	    echo "PROOF $(1): FAIL: no result (status $$status, log $(PROOF_DIR)/$(2).log)"; exit 1; \
	  fi
endef

check-proofs:
	@$(call require,PROOF P2,sby $(YOSYS) yosys-smtbmc yices-smt2 timeout, \
	  tests/proofs/icg_cell.sv tests/proofs/kf_crossbar_proof.sby tests/proofs/kf_crossbar_proof.sv \
	  $(PROOF_RTL)/kf_clock_gate.sv $(PROOF_RTL)/kf_crossbar.sv)
	$(call proof_run,P2,kf_crossbar_proof,12,every read granted with realign or a stale entry is overwritten at its fill)

# ============================================================================
# All checks
# ============================================================================

OWN_CHECKS ?= check-slvt-tile check-slvt-all check-four-state check-random-start check-shift-sync check-scan-in-func check-proofs check-utilization \
	      check-channels check-floorplan-top check-scan-shift check-flat-timing check-clock-insertion

# Each check runs to its end even when an earlier one fails
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1; status=$$?; \
	    verdict=$$(grep -E ': (PASS|MISS|FAIL)|^FOUR-STATE|^SLVT share' $(CHECKS_DIR)/$$check.log | tail -n 1); \
	    if [ $$status -eq 0 ]; then result=PASS; \
	    elif grep -q ': MISS' $(CHECKS_DIR)/$$check.log; then result=MISS; failed=1; \
	    else result=FAIL; failed=1; fi; \
	    printf '%-24s %-4s  %s\n' $$check $$result "$$verdict"; \
	  done; \
	  exit $$failed

# ============================================================================
# Block before routing
# ============================================================================

# Netlist and placement parasitics of the block's clock-tree database, for
# the block checks while the block is not routed, for example
# make cts-netlist && make own-checks BLOCK_NETLIST=build/checks/cts/kf_refit.v \
#   BLOCK_SPEF=build/checks/cts/kf_refit.spef BLOCK_ODB=build/checks/cts/4_cts.odb
CTS_DIR ?= build/checks/cts

.PHONY: cts-netlist
cts-netlist:
	@test -f $(TOP_RESULTS)/4_cts.odb || { echo "CTS NETLIST: FAIL: no $(TOP_RESULTS)/4_cts.odb"; exit 1; }
	@mkdir -p $(CTS_DIR)
	cp $(TOP_RESULTS)/4_cts.odb $(CTS_DIR)/4_cts.odb
	CTS_ODB=$(CTS_DIR)/4_cts.odb CTS_OUT=$(CTS_DIR) CTS_TILE_LIB=$(TILE_VIEWS)/kf_tile_slow.lib \
	  $(OPENROAD) -no_splash -exit scripts/checks/cts_netlist.tcl > $(CTS_DIR)/cts_netlist.log 2>&1 || \
	  { tail -n 20 $(CTS_DIR)/cts_netlist.log; echo "CTS NETLIST: FAIL"; exit 1; }

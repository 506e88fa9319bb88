# ============================================================================
# common.mk : settings shared by the tile and top flows
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
FLOW_BUILD   := $(PROJECT_ROOT)/build/flow
FLOW_SCRIPTS := $(PROJECT_ROOT)/scripts/flow

# A design's runs live in build/flow/DESIGN, one FLOW_VARIANT each, with
# results, logs, reports and objects under FOLDER/asap7/DESIGN/VARIANT
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(2)
flow_reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/$(2)

# ----------------------------------------------------------------------------
# Kit and machine
# ----------------------------------------------------------------------------

export PLATFORM  = asap7
export NUM_CORES = 4

# LVT first gives the flops and clock buffers; SLVT is last so that repair
# reaches for it only on critical paths (35% cap on SLVT cells).
export ASAP7_USE_VT = LVT RVT SLVT

# The platform overwrites DONT_USE_CELLS, so this list goes on the command
# line. DFFHQx4 has no scan twin, which makes synthesis map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner; every later stage repairs both corners.
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth give slow
# multipliers on ASAP7, so both are off and the flow's own ABC pass maps them.
# The slang front end reads the SystemVerilog packages.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# ----------------------------------------------------------------------------
# ORFS invocation
# ----------------------------------------------------------------------------

# $(call orfs,DESIGN,VARIANT) runs ORFS on flow/DESIGN/config.mk
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_VARIANT=$(2) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

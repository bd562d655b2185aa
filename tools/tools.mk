# ---------------------------------------------------------------------------
# tools.mk  Team tools and their command lines
# ---------------------------------------------------------------------------

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_TOOL    ?= gatesyn
SYNTH_VERSION  = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
SYNTHESIS_SCRIPT := $(TOOLS_DIR)synth.tcl
# $(call synth_command,SOURCES.f,OUT_DIR,VIEWS_DIR,SDC)
synth_command = $(SYNTH_TOOL) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# The layout flow runs OpenROAD-flow-scripts with laypnr in place of openroad.
export OPENROAD_EXE ?= $(shell command -v laypnr)
PNR_VERSION          = $(shell $(OPENROAD_EXE) -version 2>&1 | tail -1)
# Timing, repair and reports of every stage aim at the sign-off reading, which
# times by tables on the slow and fast extractions and has no crosstalk.
export PNR_AIM ?= -plain
# $(call pnr_command,SCRIPT)
pnr_command = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(1)

# ---------------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------------
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck
# $(call sim_command,FILE_LIST,TOP,SEED)
sim_command   = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)
# $(call equiv_command,JOB)
equiv_command = $(EQUIV_TOOL) --config $(1)

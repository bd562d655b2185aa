# ---------------------------------------------------------------------------
# checks.mk  Team tool command lines of the project checks
# ---------------------------------------------------------------------------

CHECK_TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
CHECK_THREADS   ?= 4

# ---------------------------------------------------------------------------
# Layout tool
# ---------------------------------------------------------------------------
# $(call pnr_check_command,SCRIPT)
pnr_check_command = $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) $(1)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(call equiv_check_command,NETLIST,STAGES_DIR,WORK_DIR,RTL_FILES[,HINTS_DIR])
equiv_check_command = bash $(CHECK_TOOLS_DIR)equiv.sh $(if $(5),--hints $(5)) $(1) $(2) $(3) $(4)

# $(call rtl_equiv_command,WORK_DIR,GOLDEN.f,CANDIDATE.f): one RTL release
# against another, register by register
rtl_equiv_command = bash $(CHECK_TOOLS_DIR)rtl_equiv.sh $(1) $(2) $(3)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# $(call sim_check_command,TOP): four states, kit cell models without timing
sim_check_command = $(SIM_TOOL) sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1 --top $(1)

# $(call sim_build_command,TOP,DIR): two states, compiled, writes SAIF
sim_build_command = $(SIM_TOOL) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal \
                    -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --x-initial unique --x-assign unique \
                    -j $(CHECK_THREADS) --top-module $(1) -Mdir $(2)

# $(call sim_probe_build_command,TOP,DIR): two states, compiled, no
# trace; the defines follow
sim_probe_build_command = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
                          --timescale 1ns/1ps --x-initial unique --x-assign unique \
                          -j $(CHECK_THREADS) --top-module $(1) -Mdir $(2)

# $(call sim_binary,TOP,DIR)
sim_binary    = $(2)/V$(1)
SIM_RUN_FLAGS = +verilator+rand+reset+2

# $(call sim_bench_command,TOP,NAME=VALUE ...): four states as the check
# above, on CHECK_THREADS threads, with parameters of the top
sim_bench_command = $(call sim_check_command,$(1)) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                    $(foreach setting,$(2),-G$(setting))

# ---------------------------------------------------------------------------
# Tools present
# ---------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(OPENROAD_EXE) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "synthesis, layout, simulation and equivalence tools present"

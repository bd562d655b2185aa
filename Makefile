# ---------------------------------------------------------------------------
# Makefile  Build, test and sign-off of brx
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/brx.toml
THREADS ?= 8

include flow/flow.mk
include eco/eco1.mk
include eco/eco1_release.mk
-include scripts/checks.mk

.PHONY: all test eco3-synth-equiv function function-2.3 function-2.1 function-2.0 function-1.0 model-test stream-latency cases
.PHONY: signoff signoff-2.3 signoff-2.1 signoff-2.0 signoff-1.1 eco1-reports signoff-1.0 final-checks final-checks-test release-defs clean

all: handoff pictures eco1-handoff eco1-pictures
	$(MAKE) --no-print-directory GRADE=g100 handoff pictures
	$(MAKE) --no-print-directory GRADE=lp handoff pictures
	$(MAKE) --no-print-directory GRADE=r23 handoff pictures
	$(MAKE) --no-print-directory r24-handoff r24-pictures

# Any flow or check target of the 100 MHz grade (2.0), of its power and
# area recovery (2.1), of release 2.3 or of release 2.4: make g100-place or
# make r24-handoff, say. Each takes its pins from the placement of 1.0, which
# is built first.
g100-%: place
	$(MAKE) --no-print-directory GRADE=g100 $*

lp-%: place
	$(MAKE) --no-print-directory GRADE=lp $*

# Release 2.3 also starts its clock sinks from 2.1's placement
# (flow/r23/seed_sinks.tcl), which follows from 2.1's committed sources.
r23-%: place
	$(MAKE) --no-print-directory GRADE=lp place
	$(MAKE) --no-print-directory GRADE=r23 $*

# Release 2.4 is ECO 3 on the routed database of 2.3, which is built first
r24-%: place
	$(MAKE) --no-print-directory GRADE=lp place
	$(MAKE) --no-print-directory GRADE=r23 final
	$(MAKE) --no-print-directory GRADE=r24 eco3-src
	$(MAKE) --no-print-directory GRADE=r24 $*

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
test:
	bash scripts/ci_test.sh

# Release 2.4's sources are 2.3's with eco/brx_eco3.patch applied
function:
	$(MAKE) --no-print-directory GRADE=r24 eco3-src
	signoff run signoff/brx_r24.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

function-2.3:
	signoff run signoff/brx_r23.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function_2.3

function-2.1:
	signoff run signoff/brx_lp.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function_2.1

function-2.0:
	signoff run signoff/brx_g100.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function_2.0

function-1.0:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function_1.0

model-test:
	python3 -m unittest discover -s model -v

# Stream latencies of the grade and of 1.1, the DBA queue case, and the bad
# input of each
stream-latency:
	$(MAKE) --no-print-directory -f tests/latency/latency.mk latency latency-test latency-dba-test

cases:
	python3 tests/cases/gen_cases.py

# Synthesis of 2.4's sources, from which ECO 3 copies its cones, proved equal
# to their RTL
eco3-synth-equiv:
	$(MAKE) --no-print-directory GRADE=r24 eco3-src
	$(MAKE) --no-print-directory GRADE=r24 synth
	$(MAKE) --no-print-directory GRADE=r24 equiv CHECK_NETLIST=build/r24/synth/synth.v

# ---------------------------------------------------------------------------
# Sign-off of the current release, 2.4
# ---------------------------------------------------------------------------
# ECO 3 on the routed database of 2.3, which is also its [frozen] start.
signoff: place
	$(MAKE) --no-print-directory r24-handoff r24-pictures r24-cell-causes r24-spare-report
	signoff run signoff/brx_r24.toml -j $(THREADS)
	$(MAKE) --no-print-directory GRADE=r24 final-checks-test
	$(MAKE) --no-print-directory bench-probes bench-probes-test eco3-bench-test

# ---------------------------------------------------------------------------
# Sign-off of release 2.3
# ---------------------------------------------------------------------------
# Its [frozen] start is the placement of 1.0, whose pins every release keeps.
signoff-2.3: place
	$(MAKE) --no-print-directory GRADE=lp place
	$(MAKE) --no-print-directory GRADE=r23 handoff pictures cell-causes spare-report
	signoff run signoff/brx_r23.toml -j $(THREADS)
	$(MAKE) --no-print-directory GRADE=r23 final-checks-test
	$(MAKE) --no-print-directory PROBE_DESIGN=design.json bench-probes

# Final DEFs of every release against those of their runs
release-defs: place
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory GRADE=g100 final
	$(MAKE) --no-print-directory GRADE=lp final
	$(MAKE) --no-print-directory GRADE=r23 final
	$(MAKE) --no-print-directory r24-final
	python3 scripts/release_defs.py runs/release_defs.txt

# ---------------------------------------------------------------------------
# Sign-off of release 2.1, power and area recovery
# ---------------------------------------------------------------------------
# Its [frozen] start is the 2.0 layout, which is built first, and its
# function checks run here.
signoff-2.1: place
	$(MAKE) --no-print-directory GRADE=g100 final
	$(MAKE) --no-print-directory GRADE=lp handoff pictures cell-causes spare-report
	signoff run signoff/brx_lp.toml -j $(THREADS)
	$(MAKE) --no-print-directory GRADE=lp final-checks-test

# ---------------------------------------------------------------------------
# Sign-off of release 2.0, the 100 MHz grade
# ---------------------------------------------------------------------------
# Its [frozen] start is the 1.1 layout, so 1.0 and ECO 1 are built first.
signoff-2.0: eco1-handoff place
	$(MAKE) --no-print-directory GRADE=g100 handoff pictures cell-causes spare-report
	signoff run signoff/brx_g100.toml -j $(THREADS)
	$(MAKE) --no-print-directory GRADE=g100 final-checks-test

# ---------------------------------------------------------------------------
# Sign-off of release 1.1: 1.0 is rebuilt, ECO 1 is applied to it, and the
# sign-off command and every own check judge the ECO'd layout
# ---------------------------------------------------------------------------
signoff-1.1: eco1-handoff eco1-pictures
	signoff run $(ECO1_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory eco1-final-checks-test

# Cells by cause and spare clusters of the 1.1 layout, whose synthesized
# cells keep the names of the 1.0 netlist
eco1-reports: eco1-handoff
	$(MAKE) --no-print-directory cell-causes spare-report CAUSES_DEF=build/eco1/final.def \
	    CAUSES_SYNTH=build/brx/synth/synth.v CAUSES_OUT=build/eco1/reports

# ---------------------------------------------------------------------------
# Sign-off of release 1.0, and the project's own checks on its layout
# ---------------------------------------------------------------------------
FINAL_NETLIST := $(FLOW_BUILD)/final.v
FINAL_CHECKS  := EQUIV_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) \
                 RESET_NETLIST=$(FINAL_NETLIST) ENABLE_NETLIST=$(FINAL_NETLIST) \
                 CLOCK_DB=$(FLOW_BUILD)/final.def POWER_NETLIST=$(FINAL_NETLIST) \
                 POWER_SPEF=$(HANDOFF_DIR)/brx_tt_025C_1v80.spef

signoff-1.0: handoff pictures
	signoff run $(CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory final-checks-test

final-checks: handoff
	$(MAKE) --no-print-directory checks $(FINAL_CHECKS) POWER_VIEW=$(HANDOFF_DIR)/brx_power

# Each check's bad input, built from the final layout once the checks have
# passed on it
final-checks-test: final-checks
	$(MAKE) --no-print-directory checks-test $(FINAL_CHECKS)

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------
clean:
	rm -rf build/brx build/eco1 build/g100 build/lp build/r23 build/r24 build/signoff build/ci

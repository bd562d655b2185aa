# ---------------------------------------------------------------------------
# Makefile  Build, test and sign-off of brx
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/brx.toml
THREADS ?= 8

include flow/flow.mk
include eco/eco1.mk
-include scripts/checks.mk

.PHONY: all test function model-test cases signoff final-checks final-checks-test clean

all: handoff pictures

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
test:
	bash scripts/ci_test.sh

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

model-test:
	python3 -m unittest discover -s model -v

cases:
	python3 tests/cases/gen_cases.py

# ---------------------------------------------------------------------------
# Sign-off of the final layout, and the project's own checks on it
# ---------------------------------------------------------------------------
FINAL_NETLIST := build/brx/final.v
FINAL_CHECKS  := EQUIV_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) \
                 RESET_NETLIST=$(FINAL_NETLIST) ENABLE_NETLIST=$(FINAL_NETLIST) \
                 CLOCK_DB=build/brx/final.def POWER_NETLIST=$(FINAL_NETLIST) \
                 POWER_SPEF=build/brx/handoff/brx_tt_025C_1v80.spef

signoff: handoff pictures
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
	rm -rf build/brx build/signoff build/ci

# ---------------------------------------------------------------------------
# Makefile  Build, test and sign-off of brx
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/brx.toml
THREADS ?= 8

include flow/flow.mk
-include scripts/checks.mk

.PHONY: all test function model-test cases clean

all: place

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
test:
	bash scripts/ci_test.sh

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

model-test:
	python3 -m unittest discover -s model -v

cases:
	python3 tests/cases/gen_cases.py

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------
clean:
	rm -rf build/brx build/signoff build/ci

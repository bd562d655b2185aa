# ---------------------------------------------------------------------------
# latency.mk  Stream latency runs of releases 2.3, 2.1, 2.0 and 1.1
# ---------------------------------------------------------------------------
# From the top of the checkout: make -f tests/latency/latency.mk latency

include tools/tools.mk
include tools/checks.mk

LATENCY_DIR   := build/latency
DBA_MUTANT    := $(LATENCY_DIR)/dba_mutant
ECO1_DESIGN   := build/eco1/src/design.json

# Release 1.1 at its own core_clk period; the grade's figures are the
# bench's defaults
LATENCY_1_1 := CORE_PERIOD_NS=12.121 RECORD_CYCLES=8 \
               FEC_BEAT_MIN=66 FEC_BEAT_MAX=67 CORRECTED_BEAT_MIN=100 CORRECTED_BEAT_MAX=101 \
               PLAIN_BEAT_MIN=41 PLAIN_BEAT_MAX=42 FEC_ARRIVAL_MIN=17 FEC_ARRIVAL_MAX=18 \
               PLAIN_ARRIVAL_MIN=18 PLAIN_ARRIVAL_MAX=19

.PHONY: latency latency-2.3 latency-2.1 latency-2.0 latency-1.1 latency-test latency-dba-test latency-sources

latency: latency-2.3 latency-2.1 latency-2.0 latency-1.1

# Releases 2.3 and 2.1 keep every figure of 2.0
latency-2.3:
	@SIM_CHECK="$(call sim_bench_command,brx_latency_tb)" bash tests/latency/run_latency.sh $(LATENCY_DIR)/2.3 design.json

latency-2.1:
	@SIM_CHECK="$(call sim_bench_command,brx_latency_tb)" bash tests/latency/run_latency.sh $(LATENCY_DIR)/2.1 release/2.1/design.json

latency-2.0:
	@SIM_CHECK="$(call sim_bench_command,brx_latency_tb)" bash tests/latency/run_latency.sh $(LATENCY_DIR)/2.0 release/2.0/design.json

latency-1.1: latency-sources
	@SIM_CHECK="$(call sim_bench_command,brx_latency_tb,$(LATENCY_1_1))" \
	bash tests/latency/run_latency.sh $(LATENCY_DIR)/1.1 $(ECO1_DESIGN)

# The 1.1 RTL is the 1.0 RTL with the ECO's patch applied
latency-sources:
	@mkdir -p $(LATENCY_DIR)
	@$(MAKE) --no-print-directory -f Makefile eco1-src > $(LATENCY_DIR)/eco1_src.log 2>&1 \
	    || { tail -5 $(LATENCY_DIR)/eco1_src.log; exit 1; }

# Bad input: the 1.1 RTL at the grade's period, held to the grade's figures.
# Both runs then meet the same lane phases, and their samples are compared.
latency-test: latency-2.0 latency-sources
	@SIM_CHECK="$(call sim_bench_command,brx_latency_tb)" bash tests/latency/run_latency.sh $(LATENCY_DIR)/1.1_test $(ECO1_DESIGN); \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^latency: FEC REPORT to record .*: FAIL' $(LATENCY_DIR)/1.1_test/latency.log; then \
	    echo "latency-test: FAIL, the 1.1 RTL passed the grade's figures"; exit 1; fi
	@awk -f tests/latency/sample_delta.awk $(LATENCY_DIR)/1.1_test/latency.log $(LATENCY_DIR)/2.0/latency.log
	@echo "latency-test: PASS, the 1.1 RTL fails the grade's figures"

# Bad input: a copy of rtl/ with the DBA queue's earlier drop and store lines,
# which drop a record that finds eight waiting even when one of them leaves in
# that cycle. The DBA case must fail at the push cycle.
latency-dba-test:
	@rm -rf $(DBA_MUTANT) && mkdir -p $(DBA_MUTANT) && cp -r rtl $(DBA_MUTANT)/rtl
	@sed -i -e 's/dropped <= push & store_full & ~load;/dropped <= push \& store_full;/' \
	    -e 's/wire store      = push & (~store_full | load);/wire store      = push \& ~store_full;/' \
	    $(DBA_MUTANT)/rtl/brx_report_queue.v
	@diff rtl/brx_report_queue.v $(DBA_MUTANT)/rtl/brx_report_queue.v | grep -c '^>' | grep -qx 2 \
	    || { echo "latency-dba-test: FAIL, the queue's drop and store lines were not found"; exit 1; }
	@sed 's#"rtl/#"$(DBA_MUTANT)/rtl/#' design.json > $(DBA_MUTANT)/design.json
	@SIM_CHECK="$(call sim_bench_command,brx_latency_tb)" bash tests/latency/run_latency.sh $(DBA_MUTANT)/work $(DBA_MUTANT)/design.json; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^latency: DBA ready at push +0 .*: FAIL' $(DBA_MUTANT)/work/latency.log; then \
	    echo "latency-dba-test: FAIL, the DBA case passed the mutated queue"; exit 1; fi
	@echo "latency-dba-test: PASS, the DBA case fails the mutated queue"

# ---------------------------------------------------------------------------
# checks.mk  Project checks beside sign-off, and their bad inputs
# ---------------------------------------------------------------------------

include tools/checks.mk

CHECKS_DIR    ?= $(FLOW_BUILD)/checks
CHECK_NETLIST ?= $(FLOW_BUILD)/placed.v

# The RTL and bench of the release under check: the grade's design file, or
# the copy that an ECO's patch makes
CHECK_DESIGN    ?= $(SOURCES)
design_list      = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join($(1)))' $(CHECK_DESIGN))
CHECK_RTL_FILES := $(call design_list,d["files"])
BENCH_FILES     ?= $(call design_list,d["bench"]["files"])
CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ORFS_REPORTS  := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

.PHONY: routed-clock-levels register-activity checks checks-test equiv equiv-test rtl-equiv rtl-equiv-test \
        scan-sim scan-sim-test scan-sim-gate-test reset-sim reset-sim-test \
        enable-check enable-check-test clock-report clock-report-test power-ratio power-ratio-test \
        outline-check outline-check-test scan-hops scan-hops-test

# Releases 2.1, 2.3 and 2.4 have clock gates that synthesis infers, with a bad
# input of their own, and the RTL of 2.1 is proven equal to that of 2.0.
CHECK_INFERRED_GATES ?= $(filter lp r23 r24,$(GRADE))
CHECK_RTL_EQUIV      ?= $(filter lp,$(GRADE))

checks: equiv $(if $(CHECK_RTL_EQUIV),rtl-equiv) scan-sim reset-sim enable-check clock-report power-ratio \
        outline-check scan-hops

checks-test: equiv-test $(if $(CHECK_RTL_EQUIV),rtl-equiv-test) scan-sim-test \
             $(if $(CHECK_INFERRED_GATES),scan-sim-gate-test) reset-sim-test \
             enable-check-test clock-report-test power-ratio-test outline-check-test scan-hops-test

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------
EQUIV_NETLIST ?= $(CHECK_NETLIST)
# The bad input changes a gate in front of a flip-flop named so
EQUIV_TEST_FLOP ?=
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages
# A synthesis that infers clock gates writes hints beside its stages. The
# folder is looked up when the check runs, after synthesis.
EQUIV_HINTS   ?= $(wildcard $(SYNTH_DIR)/hints)

equiv:
	@$(call equiv_check_command,$(EQUIV_NETLIST),$(EQUIV_STAGES),$(CHECKS_DIR)/equiv,$(CHECK_RTL_FILES),$(EQUIV_HINTS))

equiv-test:
	@mkdir -p $(CHECKS_DIR)/equiv_test
	@python3 tests/cases/checks/changed_gate.py $(EQUIV_NETLIST) $(CHECKS_DIR)/equiv_test/changed_gate.v $(EQUIV_TEST_FLOP)
	@$(call equiv_check_command,$(CHECKS_DIR)/equiv_test/changed_gate.v,$(EQUIV_STAGES),$(CHECKS_DIR)/equiv_test/work,$(CHECK_RTL_FILES),$(EQUIV_HINTS)); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-test: FAIL, exit $$status where 1 (not equivalent) was expected"; exit 1; fi; \
	echo "equiv-test: PASS, the changed gate is found"

# ---------------------------------------------------------------------------
# Equivalence of the 2.1 RTL with the 2.0 RTL
# ---------------------------------------------------------------------------
# Every port is compared with scan_en and scan_mode held at 0, and scan_out
# left out. The bad input saturates the event counters at 16'hfffe, which
# the testbench never reaches.
RTL_EQUIV_GOLDEN    ?= release/2.0/design.json
RTL_EQUIV_CANDIDATE ?= release/2.1/design.json
RTL_EQUIV_DIR       ?= build/lp/checks/rtl_equiv
RTL_EQUIV_TEST_DIR  ?= build/lp/checks/rtl_equiv_test
file_list = python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)

rtl-equiv:
	@mkdir -p $(RTL_EQUIV_DIR)
	@$(call file_list,$(RTL_EQUIV_GOLDEN)) > $(RTL_EQUIV_DIR)/golden.f
	@$(call file_list,$(RTL_EQUIV_CANDIDATE)) > $(RTL_EQUIV_DIR)/candidate.f
	@$(call rtl_equiv_command,$(RTL_EQUIV_DIR)/work,$(RTL_EQUIV_DIR)/golden.f,$(RTL_EQUIV_DIR)/candidate.f)

rtl-equiv-test:
	@mkdir -p $(RTL_EQUIV_TEST_DIR)
	@$(call file_list,$(RTL_EQUIV_GOLDEN)) > $(RTL_EQUIV_TEST_DIR)/golden.f
	@$(call file_list,$(RTL_EQUIV_CANDIDATE)) > $(RTL_EQUIV_TEST_DIR)/design.f
	@counter=$$(grep '/brx_counter\.v$$' $(RTL_EQUIV_TEST_DIR)/design.f); \
	test -n "$$counter" || { echo "rtl-equiv-test: FAIL, no brx_counter.v in $(RTL_EQUIV_CANDIDATE)"; exit 1; }; \
	python3 tests/cases/checks/counter_saturation.py $$counter $(RTL_EQUIV_TEST_DIR)/brx_counter.v || exit 1; \
	sed "s|^$$counter\$$|$(RTL_EQUIV_TEST_DIR)/brx_counter.v|" $(RTL_EQUIV_TEST_DIR)/design.f > $(RTL_EQUIV_TEST_DIR)/candidate.f
	@$(call rtl_equiv_command,$(RTL_EQUIV_TEST_DIR)/work,$(RTL_EQUIV_TEST_DIR)/golden.f,$(RTL_EQUIV_TEST_DIR)/candidate.f); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "rtl-equiv-test: FAIL, exit $$status where 1 (not equivalent) was expected"; exit 1; fi; \
	echo "rtl-equiv-test: PASS, the counter that saturates at 16'hfffe is found"

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_REPORT  ?= $(ORFS_REPORTS)/scan_chains.rpt

scan-sim:
	@SIM_CHECK="$(call sim_check_command,scan_shift_tb)" \
	bash scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS_DIR)/scan

scan-sim-test:
	@mkdir -p $(CHECKS_DIR)/scan_test
	@python3 tests/cases/checks/cut_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_test/cut_chain.v
	@SIM_CHECK="$(call sim_check_command,scan_shift_tb)" \
	bash scripts/scan_sim.sh $(CHECKS_DIR)/scan_test/cut_chain.v $(SCAN_REPORT) $(CHECKS_DIR)/scan_test; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^scan_shift: FAIL' $(CHECKS_DIR)/scan_test/shift.log; then \
	    echo "scan-sim-test: FAIL, the shift simulation passed the cut chain"; exit 1; fi; \
	echo "scan-sim-test: PASS, the cut chain fails the shift simulation"

# A clock gate that synthesis inferred must take scan_en at its test enable,
# or its flip-flops shift only where their functional enable is high.
scan-sim-gate-test:
	@mkdir -p $(CHECKS_DIR)/scan_gate_test
	@python3 tests/cases/checks/tied_gate_enable.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_gate_test/tied_gate.v
	@SIM_CHECK="$(call sim_check_command,scan_shift_tb)" \
	bash scripts/scan_sim.sh $(CHECKS_DIR)/scan_gate_test/tied_gate.v $(SCAN_REPORT) $(CHECKS_DIR)/scan_gate_test; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^scan_shift: FAIL' $(CHECKS_DIR)/scan_gate_test/shift.log; then \
	    echo "scan-sim-gate-test: FAIL, the shift simulation passed the gate with its test enable tied low"; exit 1; fi; \
	echo "scan-sim-gate-test: PASS, the gate with its test enable tied low fails the shift simulation"

# ---------------------------------------------------------------------------
# Scan hops between clocks, hold in shift
# ---------------------------------------------------------------------------
# The routed database of the ECO stage, unless HOP_DB is given. Each corner
# is extracted afresh, and the bad inputs reuse the fast extraction.
HOP_DB       ?= $(firstword $(wildcard $(ORFS_RESULTS)/../eco/6_final.odb $(FLOW_BUILD)/final.def))
HOP_DIR      := $(CHECKS_DIR)/hops
HOP_TEST_DIR := $(CHECKS_DIR)/hops_test
HOP_CORNER   := ff_n40C_1v95

scan-hops:
	@test -n "$(HOP_DB)" || (echo "scan-hops: FAIL, no routed layout database yet"; exit 1)
	@mkdir -p $(HOP_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    HOP_DB=$(HOP_DB) HOP_CORNER=$$corner HOP_OUT=$(HOP_DIR)/$$corner.tsv HOP_REPORT=$(SCAN_REPORT) \
	    $(call pnr_check_command,scripts/scan_hops.tcl) > $(HOP_DIR)/$$corner.log 2>&1 || status=1; \
	    grep '^scan_hops:' $(HOP_DIR)/$$corner.log || { tail -5 $(HOP_DIR)/$$corner.log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "scan-hops: FAIL"; exit 1; fi; \
	echo "scan-hops: PASS, every hop between clocks has its latch and meets hold at $(CHECK_CORNERS)"

# $(call hop_bad_input,NAME,DATABASE,SDC): runs the check at the fast corner
hop_bad_input = HOP_DB=$(2) HOP_CORNER=$(HOP_CORNER) HOP_SPEF=$(HOP_DIR)/$(HOP_CORNER).spef HOP_SDC=$(3) \
                HOP_OUT=$(HOP_TEST_DIR)/$(1).tsv HOP_REPORT=$(SCAN_REPORT) \
                $(call pnr_check_command,scripts/scan_hops.tcl) > $(HOP_TEST_DIR)/$(1).log 2>&1

scan-hops-test:
	@test -f $(HOP_DIR)/$(HOP_CORNER).spef || (echo "scan-hops-test: FAIL, run scan-hops first"; exit 1)
	@mkdir -p $(HOP_TEST_DIR)
	@bash tests/cases/checks/blanket_hold.sh $(HOP_TEST_DIR)/blanket.sdc
	@$(call hop_bad_input,blanket,$(HOP_DB),$(HOP_TEST_DIR)/blanket.sdc); \
	status=$$?; \
	grep -E '^scan_hops: .*(hops between|FAIL)' $(HOP_TEST_DIR)/blanket.log; \
	if [ $$status -eq 0 ] || ! grep -q 'hold not timed' $(HOP_TEST_DIR)/blanket.log; then \
	    echo "scan-hops-test: FAIL, hold between clocks taken off passed"; exit 1; fi
	@HOP_DB=$(HOP_DB) BYPASS_DB=$(HOP_TEST_DIR)/bypass.odb \
	$(call pnr_check_command,tests/cases/checks/bypass_lockup.tcl) > $(HOP_TEST_DIR)/bypass_build.log 2>&1 \
	    || { tail -5 $(HOP_TEST_DIR)/bypass_build.log; exit 1; }
	@grep '^bypass_lockup:' $(HOP_TEST_DIR)/bypass_build.log
	@$(call hop_bad_input,bypass,$(HOP_TEST_DIR)/bypass.odb,); \
	status=$$?; \
	grep -E '^scan_hops: .*(lockup latches|FAIL)' $(HOP_TEST_DIR)/bypass.log; \
	if [ $$status -eq 0 ] || ! grep -q '0 lockup latches, hold missed' $(HOP_TEST_DIR)/bypass.log; then \
	    echo "scan-hops-test: FAIL, the hop without its lockup latch passed"; exit 1; fi; \
	echo "scan-hops-test: PASS, both the blanket hold exception and the missing latch fail"

# ---------------------------------------------------------------------------
# Control outputs after reset, four states
# ---------------------------------------------------------------------------
# The RTL under check is always run, and a netlist too when RESET_NETLIST
# is given.
RESET_NETLIST ?=

reset-sim:
	@SIM_CHECK="$(call sim_check_command,reset_check_tb)" \
	bash scripts/reset_sim.sh $(CHECKS_DIR)/reset/rtl $(CHECK_RTL_FILES)
	@$(if $(RESET_NETLIST),SIM_CHECK="$(call sim_check_command,reset_check_tb)" \
	bash scripts/reset_sim.sh $(CHECKS_DIR)/reset/netlist $(RESET_NETLIST))

QUEUE_RTL := $(filter %brx_report_queue.v,$(CHECK_RTL_FILES))

reset-sim-test:
	@mkdir -p $(CHECKS_DIR)/reset_test
	@python3 tests/cases/checks/unreset_register.py $(QUEUE_RTL) $(CHECKS_DIR)/reset_test/brx_report_queue.v count
	@SIM_CHECK="$(call sim_check_command,reset_check_tb)" \
	bash scripts/reset_sim.sh $(CHECKS_DIR)/reset_test \
	    $(patsubst $(QUEUE_RTL),$(CHECKS_DIR)/reset_test/brx_report_queue.v,$(CHECK_RTL_FILES)); \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^reset_check: FAIL' $(CHECKS_DIR)/reset_test/reset.log; then \
	    echo "reset-sim-test: FAIL, the register without reset was not seen"; exit 1; fi; \
	echo "reset-sim-test: PASS, dba_valid stays unknown without the reset of the queue count"

# ---------------------------------------------------------------------------
# Regional and lane clock gate enables
# ---------------------------------------------------------------------------
ENABLE_NETLIST ?= $(CHECK_NETLIST)

enable-check:
	@mkdir -p $(CHECKS_DIR)/enable
	@set -o pipefail; python3 scripts/check_enables.py $(ENABLE_NETLIST) | tee $(CHECKS_DIR)/enable/enable.log

enable-check-test:
	@mkdir -p $(CHECKS_DIR)/enable_test
	@for kind in gates flop; do \
	    python3 tests/cases/checks/enable_cone.py $(ENABLE_NETLIST) $(CHECKS_DIR)/enable_test/$$kind.v $$kind || exit 1; \
	    if python3 scripts/check_enables.py $(CHECKS_DIR)/enable_test/$$kind.v > $(CHECKS_DIR)/enable_test/$$kind.log; then \
	        echo "enable-check-test: FAIL, the $$kind bad input passed"; exit 1; fi; \
	    grep -E 'FAIL|at most 3$$|flip-flops in' $(CHECKS_DIR)/enable_test/$$kind.log | grep -v PASS; \
	done
	@python3 tests/cases/checks/leaf_gate.py $(ENABLE_NETLIST) $(CHECKS_DIR)/enable_test/leaf.v scan_en
	@python3 scripts/check_enables.py $(CHECKS_DIR)/enable_test/leaf.v > $(CHECKS_DIR)/enable_test/leaf.log \
	    || { grep -v ' ok$$' $(CHECKS_DIR)/enable_test/leaf.log; echo "enable-check-test: FAIL, leaf gates on scan_en failed"; exit 1; }
	@python3 tests/cases/checks/leaf_gate.py $(ENABLE_NETLIST) $(CHECKS_DIR)/enable_test/tied.v tied
	@if python3 scripts/check_enables.py $(CHECKS_DIR)/enable_test/tied.v > $(CHECKS_DIR)/enable_test/tied.log; then \
	    echo "enable-check-test: FAIL, the leaf gate with its test enable tied off passed"; exit 1; fi; \
	grep -E 'FAIL|tied off' $(CHECKS_DIR)/enable_test/tied.log; \
	if ! grep -q 'test enable tied off' $(CHECKS_DIR)/enable_test/tied.log; then \
	    echo "enable-check-test: FAIL, the tied test enable was not named"; exit 1; fi; \
	echo "enable-check-test: PASS, both bad enable cones and the tied leaf test enable fail"

# ---------------------------------------------------------------------------
# core_clk latency by level of the tree
# ---------------------------------------------------------------------------
# A report, not a check: arrivals at the regional gates, leaf gates, last
# stages and flip-flops at each corner, on the hand-off extractions.
routed-clock-levels: handoff
	@mkdir -p $(FLOW_BUILD)/reports/clock_levels
	@for corner in $(CHECK_CORNERS); do \
	    CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(HANDOFF_DIR)/brx_$$corner.spef CLOCK_CORNER=$$corner \
	    CLOCK_OUT=$(FLOW_BUILD)/reports/clock_levels/$$corner.tsv \
	    $(call pnr_check_command,scripts/clock_levels.tcl) > $(FLOW_BUILD)/reports/clock_levels/$$corner.log 2>&1 \
	        || { tail -5 $(FLOW_BUILD)/reports/clock_levels/$$corner.log; exit 1; }; \
	done
	@cat $(FLOW_BUILD)/reports/clock_levels/*.tsv | awk 'NR == 1 || !/^corner/' | column -t -s "$$(printf '\t')"

# ---------------------------------------------------------------------------
# Clock latency and skew
# ---------------------------------------------------------------------------
# The latest layout database with a clock tree, unless CLOCK_DB is given.
# Routed wires are extracted and placed ones estimated, unless CLOCK_SPEF
# names extractions with % for the corner (build/brx/handoff/brx_%.spef).
CLOCK_DB   ?= $(firstword $(wildcard $(FLOW_BUILD)/final.def $(ORFS_RESULTS)/../eco/6_final.odb \
                                     $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/4_cts.odb))
CLOCK_SPEF ?=

define clock_corners
@test -n "$(1)" || (echo "clock-report: FAIL, no layout database with a clock tree yet"; exit 1)
@mkdir -p $(2)
@for corner in $(CHECK_CORNERS); do \
    CLOCK_DB=$(1) CLOCK_SPEF=$(subst %,$$corner,$(CLOCK_SPEF)) CLOCK_CORNER=$$corner CLOCK_OUT=$(2)/$$corner.tsv \
    $(call pnr_check_command,scripts/clock_report.tcl) > $(2)/$$corner.log 2>&1 \
        || { tail -5 $(2)/$$corner.log; echo "clock-report: FAIL, no report at $$corner"; exit 1; }; \
    grep '^clock_report:' $(2)/$$corner.log; \
done
endef

# A miss listed in signoff/pending under the release's target name (such as
# lp-clock-report) is printed as open and lets the other checks run. A row
# under which nothing fails is an error.
PENDING_KEY = $(GRADE)-$(1)
listed_miss = grep -Eq '^$(call PENDING_KEY,$(1))[[:space:]]' signoff/pending 2>/dev/null

clock-report:
	$(call clock_corners,$(CLOCK_DB),$(CHECKS_DIR)/clock)
	@set -o pipefail; python3 scripts/clock_summary.py $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clock/$(corner).tsv) \
	    | tee $(CHECKS_DIR)/clock/clock_report.txt; \
	status=$$?; \
	if $(call listed_miss,clock-report); then \
	    if [ $$status -eq 1 ]; then \
	        echo "clock-report: OPEN, the miss above is listed in signoff/pending as $(call PENDING_KEY,clock-report)"; \
	        status=0; \
	    elif [ $$status -eq 0 ]; then \
	        echo "clock-report: FAIL, signoff/pending lists $(call PENDING_KEY,clock-report), but every target is met"; \
	        status=1; \
	    fi; \
	fi; \
	exit $$status

# $(call clock_bad_input,NAME,SCRIPT,DIR): the copy that SCRIPT writes from
# CLOCK_DB must miss the core_clk skew target
define clock_bad_input
@mkdir -p $(3)
@CLOCK_DB=$(CLOCK_DB) LATE_DEF=$(3)/$(1).def \
$(call pnr_check_command,$(2)) > $(3)/$(1).log 2>&1 \
    || { tail -5 $(3)/$(1).log; exit 1; }
@grep -E '^late_(branch|leaf):' $(3)/$(1).log
$(call clock_corners,$(3)/$(1).def,$(3))
@python3 scripts/clock_summary.py $(foreach corner,$(CHECK_CORNERS),$(3)/$(corner).tsv) > $(3)/clock_report.txt; \
status=$$?; \
grep -E '^(Corner|core_clk|clock_summary)' $(3)/clock_report.txt; \
if [ $$status -ne 1 ] || ! grep -q '^core_clk .*FAIL.*skew' $(3)/clock_report.txt; then \
    echo "clock-report-test: FAIL, no core_clk skew miss on the $(1) input (exit $$status)"; exit 1; fi
endef

# Two bad inputs: the RPT region behind eight buffers, and one leaf gate's
# bank behind eight buffers, with a leaf gate added where the layout has none.
clock-report-test:
	@test -n "$(CLOCK_DB)" || (echo "clock-report-test: FAIL, no layout database with a clock tree yet"; exit 1)
	$(call clock_bad_input,late_branch,tests/cases/checks/late_branch.tcl,$(CHECKS_DIR)/clock_test)
	$(call clock_bad_input,late_leaf,tests/cases/checks/late_leaf.tcl,$(CHECKS_DIR)/clock_test/leaf)
	@leaf=$$(sed -n 's/^late_leaf: .* loads of \(.*\) moved behind .*/\1/p' $(CHECKS_DIR)/clock_test/leaf/late_leaf.log | tr -d '\\'); \
	grep -F "$$leaf " $(CHECKS_DIR)/clock_test/leaf/clock_report.txt | head -1 | grep . \
	    || { echo "clock-report-test: FAIL, the late leaf gate $$leaf is not listed"; exit 1; }
	@echo "clock-report-test: PASS, the late region and the late leaf bank both fail the core_clk skew target"

# ---------------------------------------------------------------------------
# Idle against full-load power
# ---------------------------------------------------------------------------
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_SPEF    ?=
POWER_VIEW    ?=
POWER_DIR     := $(CHECKS_DIR)/power
POWER_TEST    := $(CHECKS_DIR)/power_test
# Release 2.1 takes at most 85% of the 99.078 mW of 2.0 at full load, and
# 2.3 and 2.4 keep that limit
POWER_FULL_LIMIT_lp  := 84.22
POWER_FULL_LIMIT_r23 := 84.22
POWER_FULL_LIMIT_r24 := 84.22
POWER_FULL_LIMIT_MW := $(POWER_FULL_LIMIT_$(GRADE))
export POWER_FULL_LIMIT_MW

power-ratio:
	@SIM_BUILD="$(call sim_build_command,power_run_tb,$(POWER_DIR)/model)" \
	SIM_BINARY=$(call sim_binary,power_run_tb,$(POWER_DIR)/model) SIM_RUN_FLAGS=$(SIM_RUN_FLAGS) \
	PNR_CHECK="$(call pnr_check_command)" POWER_SPEF=$(POWER_SPEF) POWER_VIEW=$(POWER_VIEW) \
	bash scripts/power_ratio.sh $(POWER_NETLIST) $(POWER_DIR) $(BENCH_FILES)

# $(call power_window,ACTIVITY,OUT_PREFIX)
define power_window
POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(1) POWER_SCOPE=power_run_tb/bench/dut \
POWER_OUT=$(2) $(call pnr_check_command,scripts/power_report.tcl) > $(2)_power.log 2>&1 \
    || { tail -5 $(2)_power.log; echo "power-ratio-test: FAIL, no report from $(1)"; exit 1; }
endef

# $(call power_bad_input,CASE,EXPECTED_FAILURE)
define power_bad_input
@python3 scripts/power_summary.py $(POWER_TEST)/$(1) > $(POWER_TEST)/$(1)/summary.txt; \
status=$$?; \
tail -1 $(POWER_TEST)/$(1)/summary.txt; \
if [ $$status -eq 0 ] || ! grep -Eq '^power_summary: .*FAIL, $(2)' $(POWER_TEST)/$(1)/summary.txt; then \
    echo "power-ratio-test: FAIL, the $(1) bad input was not failed for its fault"; exit 1; fi
endef

# A report, not a check: clock edges at which registers keep their value,
# by unit, from the activity of the last power-ratio run
register-activity:
	@test -f $(POWER_DIR)/full_window.saif -a -f $(POWER_DIR)/idle_window.saif \
	    || (echo "register-activity: FAIL, run power-ratio first"; exit 1)
	@for window in full idle; do \
	    python3 scripts/register_activity.py $(POWER_NETLIST) $(POWER_DIR) $$window \
	        > $(POWER_DIR)/register_activity_$$window.txt || { cat $(POWER_DIR)/register_activity_$$window.txt; exit 1; }; \
	done
	@cat $(POWER_DIR)/register_activity_full.txt $(POWER_DIR)/register_activity_idle.txt

# Two bad inputs: the full-load activity stands in for the idle window, so
# idle equals full load, and the idle activity lacks the REPORT parser's cells.
power-ratio-test:
	@test -f $(POWER_DIR)/full_window.saif -a -f $(POWER_DIR)/idle_window.saif -a -f $(POWER_DIR)/windows.tsv \
	    || (echo "power-ratio-test: FAIL, run power-ratio first"; exit 1)
	@rm -rf $(POWER_TEST)
	@mkdir -p $(POWER_TEST)/equal $(POWER_TEST)/partial
	@sed -n '1p; /^full\t/{p; s/^full/idle/p}' $(POWER_DIR)/windows.tsv > $(POWER_TEST)/equal/windows.tsv
	@$(call power_window,$(POWER_DIR)/full_window.saif,$(POWER_TEST)/equal/idle)
	@$(call power_window,$(POWER_DIR)/full_window.saif,$(POWER_TEST)/equal/full)
	$(call power_bad_input,equal,idle at 100.0% of full load)
	@cp $(POWER_DIR)/windows.tsv $(POWER_TEST)/equal/full_* $(POWER_TEST)/partial/
	@python3 tests/cases/checks/drop_activity.py $(POWER_DIR)/idle_window.saif $(POWER_TEST)/partial/idle_window.saif u_parser.
	@$(call power_window,$(POWER_TEST)/partial/idle_window.saif,$(POWER_TEST)/partial/idle)
	$(call power_bad_input,partial,idle activity covers [0-9]+ pins. [1-9][0-9]* without)
	$(if $(POWER_FULL_LIMIT_MW),$(power_open_gates))
	@echo "power-ratio-test: PASS, idle equal to full load fails, and so does idle activity without the REPORT parser$(if $(POWER_FULL_LIMIT_MW), and full load with every leaf gate held open)"

# Third bad input where a full-load limit is set: every leaf gate held open
# in the full-load activity must take full load over that limit.
define power_open_gates
@mkdir -p $(POWER_TEST)/open
@cp $(POWER_DIR)/windows.tsv $(POWER_DIR)/idle_* $(POWER_TEST)/open/
@python3 tests/cases/checks/open_gates.py $(POWER_NETLIST) $(POWER_DIR)/full_window.saif $(POWER_TEST)/open/full_window.saif
@$(call power_window,$(POWER_TEST)/open/full_window.saif,$(POWER_TEST)/open/full)
$(call power_bad_input,open,full load [0-9.]+ mW over $(POWER_FULL_LIMIT_MW) mW)
endef

# ---------------------------------------------------------------------------
# Starting utilization and aspect ratio
# ---------------------------------------------------------------------------
# The floorplan check already holds both targets, with its own bad input.
# ECO 3 keeps the floorplan and placement of 2.3, so 2.4's outline check is
# that of 2.3's placed layout
ifeq ($(GRADE),r24)
outline-check:
	$(MAKE) --no-print-directory GRADE=r23 check_floorplan

outline-check-test:
	$(MAKE) --no-print-directory GRADE=r23 check_floorplan_test
else
outline-check: check_floorplan

outline-check-test: check_floorplan_test
endif

# ---------------------------------------------------------------------------
# Testbench runs with the register port's RTL probes
# ---------------------------------------------------------------------------
# reset_core with the check of the handshake registers at each core reset
# fall, and the start delimiter chains, on the current release's sources
# (2.4: 2.3's with eco/brx_eco3.patch). The bad input is release 2.2's RTL
# (2.1's with eco/brx_eco2.patch), on which both fail.
PROBE_DIR    := build/probes
PROBE_DESIGN ?= build/r24/src/design.json

define bench_probes
SIM_BUILD="$(call sim_probe_build_command,brx_tb,$(1)/obj)" SIM_BINARY=$(call sim_binary,brx_tb,$(1)/obj) \
SIM_RUN_FLAGS=$(SIM_RUN_FLAGS) bash scripts/bench_probes.sh $(1) $(2)
endef

.PHONY: bench-probes bench-probes-test

bench-probes:
	@$(if $(filter build/r24/%,$(PROBE_DESIGN)),$(MAKE) --no-print-directory GRADE=r24 eco3-src > /dev/null)
	@$(call bench_probes,$(PROBE_DIR)/work,$(PROBE_DESIGN))

bench-probes-test:
	@rm -rf $(PROBE_DIR)/bad_rtl && mkdir -p $(PROBE_DIR)/bad_rtl
	@cp -r release/2.1/rtl $(PROBE_DIR)/bad_rtl/
	@awk '/^diff /{ keep = ($$0 ~ / a\/rtl\//) } keep' eco/brx_eco2.patch > $(PROBE_DIR)/bad_rtl/rtl.patch
	@patch -p1 --batch --forward --fuzz=0 -s -d $(PROBE_DIR)/bad_rtl -i $(abspath $(PROBE_DIR)/bad_rtl/rtl.patch) \
	    || { echo "bench-probes-test: FAIL, the 2.2 patch does not apply to 2.1's RTL"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in d["files"]]; json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(PROBE_DIR)/bad_rtl
	@$(call bench_probes,$(PROBE_DIR)/bad,$(PROBE_DIR)/bad_rtl/design.json) > $(PROBE_DIR)/bad.log 2>&1; \
	status=$$?; cat $(PROBE_DIR)/bad.log; \
	if [ $$status -eq 0 ] || ! grep -q '^bench_probes: reset_core FAIL' $(PROBE_DIR)/bad.log \
	   || ! grep -q '^bench_probes: abort_chain FAIL' $(PROBE_DIR)/bad.log \
	   || ! grep -q 'u_register_bank.u_port.complete went from' $(PROBE_DIR)/bad/reset_core.log; then \
	    echo "bench-probes-test: FAIL, release 2.2's RTL passed a run with the probes"; exit 1; fi
	@echo "bench-probes-test: PASS, release 2.2's RTL fails reset_core's handshake check and the delimiter chains"

# ---------------------------------------------------------------------------
# Testbench cases of ECO 3 on the RTL of 2.3
# ---------------------------------------------------------------------------
# The aborts run of 2.4's bench cuts frames of 1673 and 1671 data bytes
# right after their errored last byte on every lane. It passes on 2.4's
# sources and must fail on 2.3's RTL with the same bench, where each of the
# 12 cuts after a frame of 1673 bytes counts one code error short.
ECO3_BENCH_DIR := $(PROBE_DIR)/eco3

.PHONY: eco3-bench-test

eco3-bench-test:
	@$(MAKE) --no-print-directory GRADE=r24 eco3-src > /dev/null
	@rm -rf $(ECO3_BENCH_DIR) && mkdir -p $(ECO3_BENCH_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = json.load(open("design.json"))["files"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    build/r24/src/design.json $(ECO3_BENCH_DIR)/design_2.3.json
	@BENCH_RUNS=aborts BENCH_PROBES=0 $(call bench_probes,$(ECO3_BENCH_DIR)/good,build/r24/src/design.json)
	@BENCH_RUNS=aborts BENCH_PROBES=0 $(call bench_probes,$(ECO3_BENCH_DIR)/bad,$(ECO3_BENCH_DIR)/design_2.3.json) \
	    > $(ECO3_BENCH_DIR)/bad.log 2>&1; status=$$?; cat $(ECO3_BENCH_DIR)/bad.log; \
	cuts=$$(grep -c '^ERROR .* d = 1673 .*CODE_ERRORS' $(ECO3_BENCH_DIR)/bad/aborts.log); \
	shorter=$$(grep -c '^ERROR .* d = 1671 ' $(ECO3_BENCH_DIR)/bad/aborts.log); \
	echo "eco3-bench-test: 2.3's RTL gives $$cuts failing cuts after d = 1673 and $$shorter after d = 1671"; \
	if [ $$status -eq 0 ] || [ $$cuts -ne 12 ] || [ $$shorter -ne 0 ]; then \
	    echo "eco3-bench-test: FAIL, 2.3's RTL does not fail exactly the 12 cuts after d = 1673"; exit 1; fi
	@echo "eco3-bench-test: PASS, the cases pass on 2.4 and fail on 2.3's RTL at each cut after d = 1673"


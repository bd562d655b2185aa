# ---------------------------------------------------------------------------
# eco2.mk  Metal-only ECO on the routed 2.1 layout by special-net splice
# ---------------------------------------------------------------------------

ECO2_START     ?= build/lp/final.def
ECO2_START_GDS ?= build/lp/final.gds
ECO2_EDITS     ?= eco/eco2_test.edits
ECO2_BUILD     ?= build/eco2
ECO2_THREADS   ?= 4

ECO2_VIEWS   := build/lp/views
ECO2_WORK    := $(ECO2_BUILD)/work
ECO2_CHECK   := $(ECO2_BUILD)/check
ECO2_TIMING  := $(ECO2_BUILD)/timing
ECO2_BAD     := $(ECO2_BUILD)/bad
ECO2_RESULTS := $(ECO2_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco2
ECO2_SRAM    := $(ECO2_VIEWS)/$(SRAM_MASTER)
ECO2_LEFS    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(ECO2_SRAM).lef)
ECO2_SLOW    := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(ECO2_SRAM))_slow.lib
ECO2_FAST    := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(abspath $(ECO2_SRAM))_fast.lib
ECO2_LOG      = { tail -20 $(1); exit 1; }
# Python with the layout viewer's module, for the GDS comparison
ECO2_PYTHON  ?= python3

# $(call eco2_begin,STEP) and $(call eco2_end,STEP) note the wall time of a
# step in $(ECO2_WORK)/times.txt.
eco2_begin = date +%s.%N > $(ECO2_WORK)/$(1).began
eco2_end   = awk -v began=$$(cat $(ECO2_WORK)/$(1).began) -v now=$$(date +%s.%N) \
             'BEGIN { printf "%-12s %8.1f s\n", "$(1)", now - began }' >> $(ECO2_WORK)/times.txt

# Every session of the ECO runs on ECO2_THREADS threads.
eco2: NUM_CORES = $(ECO2_THREADS)
eco2-%: NUM_CORES = $(ECO2_THREADS)

.PHONY: eco2 eco2-views eco2-edit eco2-route eco2-compare eco2-gds eco2-check eco2-timing eco2-report eco2-test

eco2: eco2-report eco2-gds

# ---------------------------------------------------------------------------
# Run-time views and the stream technology
# ---------------------------------------------------------------------------
eco2-views:
	tclsh flow/sram_views.tcl $(ECO2_VIEWS)
	tclsh flow/stream_tech.tcl $(ECO2_VIEWS)/sky130hd.lyt

# ---------------------------------------------------------------------------
# Edits and routing
# ---------------------------------------------------------------------------
# The start DEF is read, never written: the patched copy, the scratch
# design and the result stand in the ECO's own build folder.
eco2-edit: eco2-views
	test -f $(ECO2_START) || (echo "$(ECO2_START) not found: build the 2.1 layout or give ECO2_START=DEF"; exit 1)
	mkdir -p $(ECO2_WORK)
	rm -f $(ECO2_WORK)/times.txt
	$(call eco2_begin,edit)
	python3 eco/eco2_edit.py $(ECO2_START) $(ECO2_EDITS) $(ECO2_BUILD)/patched.def $(ECO2_BUILD)/changes.json \
	    --lef $(ECO2_SRAM).lef | tee $(ECO2_WORK)/edit.log; exit $${PIPESTATUS[0]}
	$(call eco2_end,edit)

eco2-route: eco2-edit
	$(call eco2_begin,route)
	ECO2_ROUTE_ARGS="$(ECO2_ROUTE_ARGS)" python3 eco/eco2_route.py $(ECO2_BUILD)/patched.def $(ECO2_BUILD)/changes.json \
	    $(ECO2_BUILD)/final.def $(ECO2_WORK) --lef $(ECO2_SRAM).lef \
	    --router "$(call pnr_command,eco/eco2_route.tcl)" | tee $(ECO2_WORK)/route_summary.txt; \
	    exit $${PIPESTATUS[0]}
	$(call eco2_end,route)

# ---------------------------------------------------------------------------
# Checks of the result
# ---------------------------------------------------------------------------
eco2-compare: eco2-route
	$(call eco2_begin,compare)
	python3 eco/eco2_compare.py $(ECO2_START) $(ECO2_BUILD)/final.def $(ECO2_BUILD)/changes.json \
	    --lef $(ECO2_SRAM).lef --windows $(ECO2_WORK)/windows.txt --nets $(ECO2_WORK)/changed_nets.txt \
	    | tee $(ECO2_WORK)/compare.txt; exit $${PIPESTATUS[0]}
	$(call eco2_end,compare)

# $(call eco2_check,LABEL,DEF)
eco2_check = ECO2_LABEL=$(1) ECO2_DEF=$(abspath $(2)) ECO2_CHECK_DIR=$(ECO2_CHECK) ECO2_LEFS="$(ECO2_LEFS)" \
             ECO2_WINDOWS=$(ECO2_WORK)/windows.txt ECO2_NETS=$(ECO2_WORK)/changed_nets.txt \
             $(call pnr_command,eco/eco2_check.tcl) > $(ECO2_CHECK)/$(1).log 2>&1 || $(call ECO2_LOG,$(ECO2_CHECK)/$(1).log)

eco2-check: eco2-compare
	rm -rf $(ECO2_CHECK)
	mkdir -p $(ECO2_CHECK)
	$(call eco2_begin,check)
	$(call eco2_check,before,$(ECO2_START))
	$(call eco2_check,after,$(ECO2_BUILD)/final.def)
	$(call eco2_end,check)

# $(call eco2_timing,LABEL,DEF,MODE)
eco2_timing = ECO2_LABEL=$(1) ECO2_DEF=$(abspath $(2)) ECO2_MODE=$(3) ECO2_WORK=$(ECO2_TIMING) \
              ECO2_SDC=constraints/brx_g100_$(3).sdc ECO2_NETS=$(ECO2_WORK)/changed_nets.txt \
              ECO2_TIMING_OUT=$(ECO2_TIMING)/$(1)_$(3).txt ECO2_LEFS="$(ECO2_LEFS)" \
              ECO2_SLOW_LIBS="$(ECO2_SLOW)" ECO2_FAST_LIBS="$(ECO2_FAST)" \
              $(call pnr_command,eco/eco2_timing.tcl) > $(ECO2_TIMING)/$(1)_$(3).log 2>&1 \
              || $(call ECO2_LOG,$(ECO2_TIMING)/$(1)_$(3).log)

eco2-timing: eco2-compare
	rm -rf $(ECO2_TIMING)
	mkdir -p $(ECO2_TIMING)
	$(call eco2_begin,timing)
	$(foreach mode,func shift,$(call eco2_timing,before,$(ECO2_START),$(mode));)
	$(foreach mode,func shift,$(call eco2_timing,after,$(ECO2_BUILD)/final.def,$(mode));)
	$(call eco2_end,timing)

eco2-report: eco2-check eco2-timing
	python3 eco/eco2_report.py $(ECO2_WORK) $(ECO2_CHECK) $(ECO2_TIMING) --changes $(ECO2_BUILD)/changes.json \
	    | tee $(ECO2_BUILD)/eco2.rpt; exit $${PIPESTATUS[0]}

# ---------------------------------------------------------------------------
# GDS, streamed as the released GDS is, and its layers against the start
# ---------------------------------------------------------------------------
ECO2_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config_lp.mk) \
                 WORK_HOME=$(abspath $(ECO2_BUILD))/orfs FLOW_VARIANT=eco2 NUM_CORES=$(ECO2_THREADS)

eco2-gds: eco2-compare
	test -f $(ECO2_START_GDS) || (echo "$(ECO2_START_GDS) not found: give ECO2_START_GDS=GDS"; exit 1)
	rm -rf $(ECO2_BUILD)/orfs
	mkdir -p $(ECO2_RESULTS) $(ECO2_BUILD)/orfs/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/eco2
	cp $(ECO2_BUILD)/final.def $(ECO2_RESULTS)/6_final.def
	$(call eco2_begin,stream)
	$(ECO2_ORFS_MAKE) KLAYOUT_TECH_FILE=$(abspath $(ECO2_VIEWS)/sky130hd.lyt) do-gds \
	    > $(ECO2_WORK)/gds.log 2>&1 || $(call ECO2_LOG,$(ECO2_WORK)/gds.log)
	$(call eco2_end,stream)
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/final.gds
	$(call eco2_begin,gds_compare)
	$(ECO2_PYTHON) eco/eco2_gds_compare.py $(ECO2_START_GDS) $(ECO2_BUILD)/final.gds --tech $(ECO2_VIEWS)/sky130hd.lyt \
	    --threads $(ECO2_THREADS) | tee $(ECO2_WORK)/gds_compare.txt; exit $${PIPESTATUS[0]}
	$(call eco2_end,gds_compare)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each check must fail on its bad input with its own verdict (exit 1); an
# exit for want of a file or a crash fails the test.
eco2_expect_fail = { $(1) > $(2) 2>&1; status=$$?; tail -3 $(2); \
                     if [ $$status -ne 1 ]; then echo "eco2-test: $(3) gave exit $$status, not 1"; exit 1; fi; }

eco2-test: eco2-gds eco2-report
	rm -rf $(ECO2_BAD)
	mkdir -p $(ECO2_BAD)
	printf 'disconnect spare_100_7_nand2_1 A\n' > $(ECO2_BAD)/open_input.edits
	$(call eco2_expect_fail,python3 eco/eco2_edit.py $(ECO2_START) $(ECO2_BAD)/open_input.edits \
	    $(ECO2_BAD)/open_input.def $(ECO2_BAD)/open_input.json --lef $(ECO2_SRAM).lef,$(ECO2_BAD)/edit.log,edit of an open input)
	printf 'create eco2_bad_y\nconnect spare_100_7_nand2_1 Y eco2_bad_y\nconnect spare_100_8_nand2_1 Y eco2_bad_y\nconnect spare_100_11_inv_1 A eco2_bad_y\n' \
	    > $(ECO2_BAD)/two_drivers.edits
	$(call eco2_expect_fail,python3 eco/eco2_edit.py $(ECO2_START) $(ECO2_BAD)/two_drivers.edits \
	    $(ECO2_BAD)/two_drivers.def $(ECO2_BAD)/two_drivers.json --lef $(ECO2_SRAM).lef,$(ECO2_BAD)/drivers.log,edit with two drivers)
	python3 eco/eco2_bad_inputs.py def $(ECO2_BUILD)/final.def $(ECO2_BUILD)/changes.json $(ECO2_WORK)/windows.txt $(ECO2_BAD)
	$(foreach bad,moved_held upper_added open,$(call eco2_expect_fail,python3 eco/eco2_compare.py $(ECO2_START) \
	    $(ECO2_BAD)/$(bad).def $(ECO2_BUILD)/changes.json --lef $(ECO2_SRAM).lef,$(ECO2_BAD)/compare_$(bad).log,compare of $(bad));)
	$(call eco2_check,moved,$(ECO2_BAD)/moved_held.def)
	moved=$$(cat $(ECO2_CHECK)/drc_moved_*.rpt | grep -c 'violation type'); echo "rule check of moved_held: $$moved violations"; \
	    [ $$moved -gt 0 ] || { echo "eco2-test: the rule check found nothing on moved_held"; exit 1; }
	$(ECO2_PYTHON) eco/eco2_bad_inputs.py gds $(ECO2_BUILD)/final.gds $(ECO2_BAD)/met4_moved.gds
	$(call eco2_expect_fail,$(ECO2_PYTHON) eco/eco2_gds_compare.py $(ECO2_START_GDS) $(ECO2_BAD)/met4_moved.gds \
	    --tech $(ECO2_VIEWS)/sky130hd.lyt --threads $(ECO2_THREADS),$(ECO2_BAD)/gds_compare.log,GDS compare of met4_moved)
	@echo "eco2-test: every check failed on its bad input"

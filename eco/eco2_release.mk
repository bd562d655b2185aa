# ---------------------------------------------------------------------------
# eco2_release.mk  Database, views and own checks of release 2.2
# ---------------------------------------------------------------------------

ifeq ($(GRADE),lp)

ECO2_CONFIG       := signoff/brx_eco2.toml
ECO2_LAYOUT_ARGS  := ECO2_EDITS=$(ECO2_MAP)/edits.txt ECO2_START=$(FLOW_BUILD)/final.def ECO2_START_GDS=$(FLOW_BUILD)/final.gds
ECO2_REPORT        = python3 eco/eco2_report.py $(ECO2_BUILD)/work $(ECO2_BUILD)/check $(ECO2_BUILD)/timing \
                     --changes $(ECO2_BUILD)/changes.json
ECO2_ROUTE_KEY    := $(call content_key,eco/eco2.mk $(wildcard eco/eco2_*.py) eco/eco2_route.tcl eco/eco2_check.tcl \
                       eco/eco2_timing.tcl flow/stream_tech.tcl flow/sram_views.tcl tools/tools.mk,$(ECO2_MAP_KEY) $(ECO2_ROUTE_ARGS))
ECO2_DB           := $(ECO2_BUILD)/final.odb
ECO2_HANDOFF      := $(ECO2_BUILD)/handoff
ECO2_HANDOFF_WORK := $(ECO2_BUILD)/handoff_work
ECO2_FINAL_KEY    := $(call content_key,eco/eco2_database.tcl,$(ECO2_ROUTE_KEY))
ECO2_HANDOFF_KEY  := $(call content_key,flow/handoff_views.tcl flow/handoff_corner.tcl $(MODE_SDC) \
                       scripts/clock_report.tcl scripts/clock_summary.py,$(ECO2_FINAL_KEY))

.PHONY: eco2-layout eco2-final eco2-handoff eco2-pictures eco2-final-checks eco2-final-checks-test

# ---------------------------------------------------------------------------
# Routing of the changed nets, its checks and the GDS (eco2.mk)
# ---------------------------------------------------------------------------
eco2-layout: $(ECO2_STAMPS)/route.$(ECO2_ROUTE_KEY)

$(ECO2_STAMPS)/route.$(ECO2_ROUTE_KEY): $(ECO2_STAMPS)/map.$(ECO2_MAP_KEY)
	rm -f $(ECO2_STAMPS)/route.* $(ECO2_STAMPS)/final.* $(ECO2_STAMPS)/handoff.*
	$(MAKE) --no-print-directory GRADE=lp eco2-check eco2-timing eco2-gds $(ECO2_LAYOUT_ARGS)
	@echo "eco2-layout: the report's verdict is judged with the own checks (eco2-final-checks)"
	$(ECO2_REPORT) > $(ECO2_BUILD)/eco2.rpt; tail -3 $(ECO2_BUILD)/eco2.rpt
	touch $@

# ---------------------------------------------------------------------------
# Database and netlist of the routed layout
# ---------------------------------------------------------------------------
eco2-final: $(ECO2_STAMPS)/final.$(ECO2_FINAL_KEY)

$(ECO2_STAMPS)/final.$(ECO2_FINAL_KEY): $(ECO2_STAMPS)/route.$(ECO2_ROUTE_KEY)
	rm -f $(ECO2_STAMPS)/final.* $(ECO2_STAMPS)/handoff.*
	ECO2_DEF=$(ECO2_BUILD)/final.def ECO2_SRAM_LEF=$(SRAM_VIEWS)/$(SRAM_MASTER).lef ECO2_DB_OUT=$(ECO2_DB) \
	    ECO2_NETLIST_OUT=$(ECO2_BUILD)/final.v $(call pnr_command,eco/eco2_database.tcl) \
	    > $(ECO2_BUILD)/database.log 2>&1 || (tail -20 $(ECO2_BUILD)/database.log; exit 1)
	touch $@

# ---------------------------------------------------------------------------
# Hand-off views, made as those of 2.1
# ---------------------------------------------------------------------------
eco2-handoff: $(ECO2_STAMPS)/handoff.$(ECO2_HANDOFF_KEY)

$(ECO2_STAMPS)/handoff.$(ECO2_HANDOFF_KEY): $(ECO2_STAMPS)/final.$(ECO2_FINAL_KEY)
	rm -rf $(ECO2_STAMPS)/handoff.* $(ECO2_HANDOFF) $(ECO2_HANDOFF_WORK)
	mkdir -p $(ECO2_HANDOFF) $(ECO2_HANDOFF_WORK)
	cp $(ECO2_BUILD)/final.gds $(ECO2_HANDOFF)/brx.gds
	cp $(ECO2_BUILD)/final.v $(ECO2_HANDOFF)/brx.v
	$(foreach mode,func shift,FLOW_DB=$(ECO2_DB) HANDOFF_DIR=$(ECO2_HANDOFF) HANDOFF_MODE=$(mode) \
	    HANDOFF_WORK=$(ECO2_HANDOFF_WORK) \
	    $(call pnr_command,flow/handoff_views.tcl) > $(ECO2_HANDOFF_WORK)/$(mode).log 2>&1 || \
	    { tail -20 $(ECO2_HANDOFF_WORK)/$(mode).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),FLOW_DB=$(ECO2_DB) HANDOFF_DIR=$(ECO2_HANDOFF) HANDOFF_CORNER=$(corner) \
	    HANDOFF_WORK=$(ECO2_HANDOFF_WORK) \
	    $(call pnr_command,flow/handoff_corner.tcl) > $(ECO2_HANDOFF_WORK)/$(corner).log 2>&1 || \
	    { tail -20 $(ECO2_HANDOFF_WORK)/$(corner).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),CLOCK_DB=$(ECO2_DB) CLOCK_SPEF=$(ECO2_HANDOFF)/brx_$(corner).spef \
	    CLOCK_CORNER=$(corner) CLOCK_OUT=$(ECO2_HANDOFF_WORK)/clock_$(corner).tsv \
	    $(call pnr_command,scripts/clock_report.tcl) > $(ECO2_HANDOFF_WORK)/clock_$(corner).log 2>&1 || \
	    { tail -20 $(ECO2_HANDOFF_WORK)/clock_$(corner).log; exit 1; };)
	python3 scripts/clock_summary.py --table $(ECO2_HANDOFF)/brx_clock_report.tsv \
	    $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_WORK)/clock_$(corner).tsv) \
	    > $(ECO2_HANDOFF)/brx_clock_report.txt; status=$$?; tail -1 $(ECO2_HANDOFF)/brx_clock_report.txt; [ $$status -le 1 ]
	touch $@

# ---------------------------------------------------------------------------
# Picture of the 2.2 layout, the spares in use marked
# ---------------------------------------------------------------------------
eco2-pictures: $(ECO2_STAMPS)/final.$(ECO2_FINAL_KEY)
	mkdir -p $(ECO2_BUILD)/pictures
	ln -sfn $(abspath $(SRAM_VIEWS)) $(ECO2_BUILD)/views
	python3 -c 'import json,sys; [print(cell[1]) for piece in json.load(open(sys.argv[1]))["pieces"].values() for cell in piece["cells"].values()]' \
	    $(ECO2_MAP)/map.json > $(ECO2_BUILD)/pictures/used.txt
	LAYOUT_DEF=$(abspath $(ECO2_BUILD)/final.def) LAYOUT_IMAGE=$(abspath $(ECO2_BUILD)/pictures/routed_full.png) \
	    LAYOUT_MARKS=$(abspath $(ECO2_BUILD)/pictures/marks.txt) LAYOUT_USED=$(abspath $(ECO2_BUILD)/pictures/used.txt) \
	    $(call picture_command,eco/eco2_picture.tcl) > $(ECO2_BUILD)/pictures/routed.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/pictures/routed.log; exit 1; }
	awk '{ printf "stroke #ff00ff circle %d,%d %d,%d\n", $$1, $$2, $$1 + 8, $$2 }' \
	    $(ECO2_BUILD)/pictures/marks.txt > $(ECO2_BUILD)/pictures/marks.mvg
	convert $(ECO2_BUILD)/pictures/routed_full.png -fill none -strokewidth 5 -draw "$$(cat $(ECO2_BUILD)/pictures/marks.mvg)" \
	    -resize 1200x $(ECO2_BUILD)/pictures/brx_eco2_routed.png

# ---------------------------------------------------------------------------
# Own checks on the 2.2 layout and the patched RTL
# ---------------------------------------------------------------------------
# The RTL of 2.2 differs from that of 2.0 by the patch, so the check that
# the clock-gated RTL of 2.1 equals 2.0's (rtl-equiv) does not apply; the
# sign-off's own netlist-to-RTL check covers 2.2. The bad input of the leaf
# gates' test enables in shift rides on that setting, so it is named. The
# scan chains, floorplan and clock tree are those of 2.1, which the [frozen]
# table holds.
ECO2_CHECKS := CHECK_DESIGN=$(ECO2_SRC)/design.json CHECKS_DIR=$(ECO2_BUILD)/checks CHECK_INFERRED_GATES= \
               EQUIV_NETLIST=$(ECO2_BUILD)/final.v EQUIV_STAGES=$(ECO2_SYNTH)/stages EQUIV_HINTS=$(wildcard $(ECO2_SYNTH)/hints) \
               SCAN_NETLIST=$(ECO2_BUILD)/final.v RESET_NETLIST=$(ECO2_BUILD)/final.v ENABLE_NETLIST=$(ECO2_BUILD)/final.v \
               CLOCK_DB=$(ECO2_BUILD)/final.def HOP_DB=$(ECO2_DB) \
               POWER_NETLIST=$(ECO2_BUILD)/final.v POWER_SPEF=$(ECO2_HANDOFF)/brx_tt_025C_1v80.spef

# The ECO's own report (rule check, antennas and the slews and loads that
# the change adds) is judged last, so that a miss there leaves the other
# checks run.
eco2-final-checks: eco2-handoff
	$(MAKE) --no-print-directory checks $(ECO2_CHECKS) POWER_VIEW=$(ECO2_HANDOFF)/brx_power

eco2-final-checks-test: eco2-final-checks
	$(MAKE) --no-print-directory checks-test scan-sim-gate-test $(ECO2_CHECKS)
	$(ECO2_REPORT) > $(ECO2_BUILD)/eco2_check.rpt; status=$$?; tail -3 $(ECO2_BUILD)/eco2_check.rpt; [ $$status -eq 0 ]

endif

# ---------------------------------------------------------------------------
# eco1.mk  Functional ECO 1 on the routed 1.0 database
# ---------------------------------------------------------------------------

ECO1_PATCH   ?= eco/brx_eco1.patch
ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_SYNTH   := $(ECO1_BUILD)/synth
ECO1_WORK    := $(ECO1_BUILD)/work
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco1

RELEASE10_DESIGN := release/1.0/design.json
BENCH_SOURCES    := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(RELEASE10_DESIGN))

ECO1_SRC_KEY   := $(call content_key,$(wildcard $(ECO1_PATCH)) $(RELEASE10_DESIGN) $(RTL_FILES) $(BENCH_SOURCES) eco/eco1.mk \
                    eco/eco1_design.py,$(ECO1_PATCH))
ECO1_SYNTH_KEY := $(call content_key,$(MODE_SDC) $(SYNTHESIS_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(ECO1_SRC_KEY))

.PHONY: eco1-src eco1-synth eco1

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The RTL and testbench of release 1.0 stay as they are. The patch is applied
# to a copy, and must apply exactly, without fuzz or rejected hunks.
eco1-src: $(ECO1_STAMPS)/src.$(ECO1_SRC_KEY)

$(ECO1_STAMPS)/src.$(ECO1_SRC_KEY):
	test -f $(ECO1_PATCH) || (echo "$(ECO1_PATCH) not found: give ECO1_PATCH=FILE"; exit 1)
	rm -rf $(ECO1_STAMPS)/src.* $(ECO1_STAMPS)/synth.* $(ECO1_STAMPS)/eco1.* $(ECO1_STAMPS)/handoff.* $(ECO1_SRC)
	mkdir -p $(ECO1_STAMPS) $(ECO1_SRC)
	cp -r release/1.0/rtl release/1.0/tb $(ECO1_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) -i $(abspath $(ECO1_PATCH)) \
	    > $(ECO1_BUILD)/patch.log 2>&1 || (cat $(ECO1_BUILD)/patch.log; echo "eco1-src: the patch does not apply"; exit 1)
	cat $(ECO1_BUILD)/patch.log
	! find $(ECO1_SRC) -name '*.rej' -o -name '*.orig' | grep . || (echo "eco1-src: rejected hunks"; exit 1)
	python3 eco/eco1_design.py $(RELEASE10_DESIGN) $(ECO1_SRC) $(ECO1_SRC)/design.json
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The released script and settings, so that every cone the patch leaves
# alone comes out as it did for 1.0.
eco1-synth: $(ECO1_STAMPS)/synth.$(ECO1_SYNTH_KEY)

$(ECO1_STAMPS)/synth.$(ECO1_SYNTH_KEY): $(ECO1_STAMPS)/src.$(ECO1_SRC_KEY) $(STAMP_DIR)/synth.$(SYNTH_KEY)
	rm -rf $(ECO1_STAMPS)/synth.* $(ECO1_STAMPS)/eco1.* $(ECO1_STAMPS)/handoff.* $(ECO1_SYNTH)
	mkdir -p $(ECO1_SYNTH)
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join(["-I " + i for i in d.get("inc") or []] + d["files"]))' \
	    $(ECO1_SRC)/design.json > $(ECO1_SYNTH)/sources.f
	$(call synth_command,$(ECO1_SYNTH)/sources.f,$(ECO1_SYNTH),$(SRAM_VIEWS),constraints/brx_func.sdc) \
	    > $(ECO1_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO1_SYNTH)/synth.log; exit 1)
	touch $@

# ---------------------------------------------------------------------------
# ECO stage on a copy of the routed 1.0 database
# ---------------------------------------------------------------------------
# The changed cones are found by comparing the two synthesized netlists, and
# the layout netlist of the 1.0 database tells which 1.0 nets they can reuse.
# The patched database is finished as a flow variant of its own.
ECO1_KEY := $(call content_key,eco/eco1_compare.py scripts/netlist.py eco/eco1_layout.tcl eco/eco1_timing.tcl \
              eco/eco1_report.py $(MODE_SDC),$(ECO1_SYNTH_KEY) $(ECO_KEY) $(FINAL_KEY))
ECO1_DB  := $(ECO1_RESULTS)/5_route.odb

# $(call eco1_timing,MODE,LABEL,DATABASE)
eco1_timing = ECO1_MODE=$(1) ECO1_LABEL=$(2) ECO1_DB=$(3) ECO1_WORK=$(ECO1_WORK) \
              ECO1_TIMING_OUT=$(ECO1_WORK)/timing_$(2)_$(1).txt \
              $(call pnr_command,eco/eco1_timing.tcl) > $(ECO1_WORK)/timing_$(2)_$(1).log 2>&1 \
              || { tail -20 $(ECO1_WORK)/timing_$(2)_$(1).log; exit 1; }

eco1: $(ECO1_STAMPS)/eco1.$(ECO1_KEY)

$(ECO1_STAMPS)/eco1.$(ECO1_KEY): $(ECO1_STAMPS)/synth.$(ECO1_SYNTH_KEY) $(STAMP_DIR)/final.$(FINAL_KEY)
	rm -rf $(ECO1_STAMPS)/eco1.* $(ECO1_STAMPS)/handoff.* $(ECO1_WORK) $(ECO1_REPORTS) $(ECO1_RESULTS)
	mkdir -p $(ECO1_WORK) $(ECO1_REPORTS) $(ECO1_RESULTS)
	@echo "eco1: layout netlist of the 1.0 database"; date +%s > $(ECO1_WORK)/start.time
	FLOW_DB=$(ECO_RESULTS)/5_route.odb FLOW_DEF=$(ECO1_WORK)/start.def FLOW_NETLIST=$(ECO1_WORK)/start.v \
	    $(call pnr_command,flow/write_def.tcl) > $(ECO1_WORK)/start.log 2>&1 || (tail -20 $(ECO1_WORK)/start.log; exit 1)
	@echo "eco1: changed cones"; date +%s > $(ECO1_WORK)/compare.time
	python3 eco/eco1_compare.py $(SYNTH_DIR)/synth.v $(ECO1_SYNTH)/synth.v $(ECO1_WORK)/start.v \
	    $(ECO1_WORK)/patch.tcl $(ECO1_REPORTS)/changes.rpt
	@echo "eco1: patch, spares, scan stitch, repair and routing"; date +%s > $(ECO1_WORK)/layout.time
	ECO1_INPUT=$(ECO_RESULTS)/5_route.odb ECO1_PATCH=$(ECO1_WORK)/patch.tcl ECO1_OUTPUT=$(ECO1_DB) \
	    ECO1_WORK=$(ECO1_WORK) ECO1_SCAN_REPORT=$(ECO1_REPORTS)/scan_chains.rpt \
	    $(call pnr_command,eco/eco1_layout.tcl) > $(ECO1_WORK)/layout.log 2>&1 || (tail -20 $(ECO1_WORK)/layout.log; exit 1)
	grep '^eco1:' $(ECO1_WORK)/layout.log
	cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	@echo "eco1: timing before and after"; date +%s > $(ECO1_WORK)/timing.time
	$(foreach mode,func shift,$(call eco1_timing,$(mode),before,$(ECO_RESULTS)/5_route.odb);)
	$(foreach mode,func shift,$(call eco1_timing,$(mode),after,$(ECO1_DB));)
	@echo "eco1: metal fill, reports and GDS"; date +%s > $(ECO1_WORK)/final.time
	$(ORFS_MAKE) FLOW_VARIANT=eco1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    > $(ECO1_WORK)/final.log 2>&1 || (tail -20 $(ECO1_WORK)/final.log; exit 1)
	$(ORFS_MAKE) FLOW_VARIANT=eco1 KLAYOUT_TECH_FILE=$(abspath $(STREAM_TECH)) do-gds \
	    > $(ECO1_WORK)/gds.log 2>&1 || (tail -20 $(ECO1_WORK)/gds.log; exit 1)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_BUILD)/final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_BUILD)/final.v
	date +%s > $(ECO1_WORK)/end.time
	python3 eco/eco1_report.py $(ECO1_WORK) $(ECO1_REPORTS) $(ECO1_WORK)/start.def > $(ECO1_REPORTS)/eco1.rpt
	tail -12 $(ECO1_REPORTS)/eco1.rpt
	touch $@

# ---------------------------------------------------------------------------
# Hand-off views of release 1.1
# ---------------------------------------------------------------------------
# The views of the ECO layout, made as the handoff rule makes those of 1.0.
ECO1_HANDOFF      := $(ECO1_BUILD)/handoff
ECO1_HANDOFF_WORK := $(ECO1_BUILD)/handoff_work
ECO1_FINAL_DB     := $(ECO1_RESULTS)/6_final.odb
ECO1_HANDOFF_KEY  := $(call content_key,flow/handoff_views.tcl flow/handoff_corner.tcl $(MODE_SDC) \
                       scripts/clock_report.tcl scripts/clock_summary.py,$(ECO1_KEY))

.PHONY: eco1-handoff

eco1-handoff: $(ECO1_STAMPS)/handoff.$(ECO1_HANDOFF_KEY)

$(ECO1_STAMPS)/handoff.$(ECO1_HANDOFF_KEY): $(ECO1_STAMPS)/eco1.$(ECO1_KEY)
	rm -rf $(ECO1_STAMPS)/handoff.* $(ECO1_HANDOFF) $(ECO1_HANDOFF_WORK)
	mkdir -p $(ECO1_HANDOFF) $(ECO1_HANDOFF_WORK)
	cp $(ECO1_BUILD)/final.gds $(ECO1_HANDOFF)/brx.gds
	cp $(ECO1_BUILD)/final.v $(ECO1_HANDOFF)/brx.v
	$(foreach mode,func shift,FLOW_DB=$(ECO1_FINAL_DB) HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_MODE=$(mode) \
	    HANDOFF_WORK=$(ECO1_HANDOFF_WORK) \
	    $(call pnr_command,flow/handoff_views.tcl) > $(ECO1_HANDOFF_WORK)/$(mode).log 2>&1 || \
	    { tail -20 $(ECO1_HANDOFF_WORK)/$(mode).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),FLOW_DB=$(ECO1_FINAL_DB) HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_CORNER=$(corner) \
	    HANDOFF_WORK=$(ECO1_HANDOFF_WORK) \
	    $(call pnr_command,flow/handoff_corner.tcl) > $(ECO1_HANDOFF_WORK)/$(corner).log 2>&1 || \
	    { tail -20 $(ECO1_HANDOFF_WORK)/$(corner).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),CLOCK_DB=$(ECO1_FINAL_DB) CLOCK_SPEF=$(ECO1_HANDOFF)/brx_$(corner).spef \
	    CLOCK_CORNER=$(corner) CLOCK_OUT=$(ECO1_HANDOFF_WORK)/clock_$(corner).tsv \
	    $(call pnr_command,scripts/clock_report.tcl) > $(ECO1_HANDOFF_WORK)/clock_$(corner).log 2>&1 || \
	    { tail -20 $(ECO1_HANDOFF_WORK)/clock_$(corner).log; exit 1; };)
	python3 scripts/clock_summary.py --table $(ECO1_HANDOFF)/brx_clock_report.tsv \
	    $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF_WORK)/clock_$(corner).tsv) \
	    > $(ECO1_HANDOFF)/brx_clock_report.txt; status=$$?; tail -1 $(ECO1_HANDOFF)/brx_clock_report.txt; [ $$status -le 1 ]
	( echo; echo "8. Hand-off views"; echo "-----------------"; ls -1 $(ECO1_HANDOFF); \
	  echo; cat $(ECO1_HANDOFF)/brx_clock_report.txt ) >> $(ECO1_REPORTS)/eco1.rpt
	touch $@

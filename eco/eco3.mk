# ---------------------------------------------------------------------------
# eco3.mk  ECO 3: release 2.4 on the routed database of 2.3
# ---------------------------------------------------------------------------
# Included by flow.mk for GRADE=r24. The RTL, testbench and layout of 2.3
# stay as they are. The patch is applied to a copy, the copy is synthesized
# with 2.3's script and settings, and the register input cones that differ
# from 2.3's synthesis are copied into 2.3's routed database, taking every net
# of it that is proved equal.

ECO3_PATCH   := eco/brx_eco3.patch
ECO3_SRC     := $(FLOW_BUILD)/src
ECO3_WORK    := $(FLOW_BUILD)/eco3
ECO3_BASE    := build/r23
ECO3_START   := $(ECO3_BASE)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco/5_route.odb
ECO3_NETLIST := $(ECO3_BASE)/final.v
ECO3_SOURCES := $(shell python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' design.json) \
                $(wildcard model/*.py)

ECO3_SRC_KEY := $(call content_key,$(wildcard $(ECO3_PATCH)) design.json $(ECO3_SOURCES) eco/eco3.mk eco/eco1_design.py,)
# The layout of 2.3 enters through its final stage's key, which follows from
# every input of its flow
ECO_KEY      := $(call content_key,eco/eco3_compare.py eco/eco1_compare.py eco/eco3_layout.tcl scripts/netlist.py \
                  eco/eco_timing.tcl $(MODE_SDC),$(SYNTH_KEY) $(notdir $(wildcard $(ECO3_BASE)/stamps/final.*)))

.PHONY: eco3-src

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
eco3-src: $(STAMP_DIR)/src.$(ECO3_SRC_KEY)

$(STAMP_DIR)/src.$(ECO3_SRC_KEY):
	test -f $(ECO3_PATCH) || (echo "$(ECO3_PATCH) not found"; exit 1)
	rm -rf $(STAMP_DIR)/src.* $(ECO3_SRC)
	mkdir -p $(STAMP_DIR) $(ECO3_SRC)
	cp -r rtl tb model $(ECO3_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SRC) -i $(abspath $(ECO3_PATCH)) \
	    > $(FLOW_BUILD)/patch.log 2>&1 || (cat $(FLOW_BUILD)/patch.log; echo "eco3-src: the patch does not apply"; exit 1)
	cat $(FLOW_BUILD)/patch.log
	! find $(ECO3_SRC) -name '*.rej' -o -name '*.orig' | grep . || (echo "eco3-src: rejected hunks"; exit 1)
	python3 eco/eco1_design.py design.json $(ECO3_SRC) $(ECO3_SRC)/design.json
	touch $@

# ---------------------------------------------------------------------------
# Changed cones on the routed database of 2.3, then the timing ECO
# ---------------------------------------------------------------------------
$(STAMP_DIR)/eco.$(ECO_KEY): $(STAMP_DIR)/synth.$(SYNTH_KEY)
	test -f $(ECO3_START) -a -f $(ECO3_NETLIST) || (echo "the layout of 2.3 is not built (make r23-final)"; exit 1)
	rm -rf $(STAMP_DIR)/eco.* $(ECO3_WORK) $(ECO_RESULTS) $(FLOW_BUILD)/reports/eco.rpt
	mkdir -p $(ECO3_WORK) $(ECO_RESULTS) $(FLOW_BUILD)/reports
	python3 eco/eco3_compare.py $(ECO3_BASE)/synth/synth.v $(SYNTH_DIR)/synth.v $(ECO3_NETLIST) \
	    $(ECO3_WORK)/patch.tcl $(FLOW_BUILD)/reports/eco3_compare.rpt > $(ECO3_WORK)/compare.log 2>&1 \
	    || (tail -20 $(ECO3_WORK)/compare.log; exit 1)
	cat $(ECO3_WORK)/compare.log
	ECO3_INPUT=$(abspath $(ECO3_START)) ECO3_PATCH=$(ECO3_WORK)/patch.tcl ECO3_OUTPUT=$(ECO_RESULTS)/5_route_cones.odb \
	    ECO3_REPORT=$(FLOW_BUILD)/reports/eco3.rpt \
	    $(call pnr_command,eco/eco3_layout.tcl) > $(FLOW_BUILD)/eco3_layout.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco3_layout.log; exit 1)
	cat $(FLOW_BUILD)/reports/eco3.rpt
	ECO_MODE=func ECO_INPUT=$(ECO_RESULTS)/5_route_cones.odb ECO_OUTPUT=$(ECO_RESULTS)/5_route_func.odb \
	    ECO_REPORT=$(FLOW_BUILD)/reports/eco.rpt \
	    $(call pnr_command,eco/eco_timing.tcl) > $(FLOW_BUILD)/eco_func.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco_func.log; exit 1)
	ECO_MODE=shift ECO_INPUT=$(ECO_RESULTS)/5_route_func.odb ECO_OUTPUT=$(ECO_RESULTS)/5_route.odb \
	    ECO_REPORT=$(FLOW_BUILD)/reports/eco.rpt \
	    $(call pnr_command,eco/eco_timing.tcl) > $(FLOW_BUILD)/eco_shift.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco_shift.log; exit 1)
	cp $(dir $(ECO3_START))5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cat $(FLOW_BUILD)/reports/eco.rpt
	touch $@

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# The ECO leaves the scan chains of 2.3 as they are, so the scan shift
# simulation of 2.4's netlist takes their lengths from 2.3's stitch report.
SCAN_REPORT := $(ECO3_BASE)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/scan_chains.rpt

# ---------------------------------------------------------------------------
# Placement picture
# ---------------------------------------------------------------------------
# The cells of 2.4 stand where 2.3 placed them, so its placement picture is
# drawn from 2.3's placed DEF.
pictures: $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/placed.def: $(ECO3_BASE)/placed.def
	cp $< $@

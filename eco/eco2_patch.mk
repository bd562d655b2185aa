# ---------------------------------------------------------------------------
# eco2_patch.mk  Patched sources, synthesis and spare mapping of ECO 2
# ---------------------------------------------------------------------------

ifeq ($(GRADE),lp)

include tools/eco.mk

ECO2_PATCH   ?= eco/brx_eco2.patch
ECO2_BUILD   ?= build/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_SYNTH   := $(ECO2_BUILD)/synth
ECO2_MAP     := $(ECO2_BUILD)/map
ECO2_STAMPS  := $(ECO2_BUILD)/stamps
ECO2_THREADS ?= 8

ECO2_SOURCES := $(RTL_FILES) $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json) \
                $(wildcard model/*.py)

ECO2_SRC_KEY   := $(call content_key,$(wildcard $(ECO2_PATCH)) design.json $(ECO2_SOURCES) eco/eco2_patch.mk eco/eco1_design.py,$(ECO2_PATCH))
# Synthesis and all after it follow the RTL alone: its files and the RTL
# hunks of the patch, so that a change of the testbench keeps the layout.
ECO2_RTL_KEY   := $(shell (cat $(RTL_FILES); awk '/^diff /{ keep = ($$0 ~ / a\/rtl\//) } keep' $(ECO2_PATCH) 2>/dev/null) | sha256sum | cut -c1-16)
ECO2_SYNTH_KEY := $(call content_key,$(MODE_SDC) $(SYNTH_SDC) $(SYNTHESIS_SCRIPT) tools/tools.mk flow/config_lp.mk eco/eco1_design.py,$(SYNTH_VERSION) $(ECO2_RTL_KEY))
ECO2_MAP_KEY   := $(call content_key,eco/eco2_map.py eco/eco1_compare.py scripts/netlist.py tools/spare_map.tcl tools/eco.mk,$(ECO2_SYNTH_KEY) $(FINAL_KEY))

.PHONY: eco2-src eco2-synth eco2-map eco2-estimate

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The RTL, testbench and reference model of release 2.1 stay as they are.
# The patch is applied to a copy and must apply exactly.
eco2-src: $(ECO2_STAMPS)/src.$(ECO2_SRC_KEY)

$(ECO2_STAMPS)/src.$(ECO2_SRC_KEY):
	test -f $(ECO2_PATCH) || (echo "$(ECO2_PATCH) not found: give ECO2_PATCH=FILE"; exit 1)
	rm -rf $(ECO2_STAMPS)/src.* $(ECO2_SRC)
	mkdir -p $(ECO2_STAMPS) $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) -i $(abspath $(ECO2_PATCH)) \
	    > $(ECO2_BUILD)/patch.log 2>&1 || (cat $(ECO2_BUILD)/patch.log; echo "eco2-src: the patch does not apply"; exit 1)
	cat $(ECO2_BUILD)/patch.log
	! find $(ECO2_SRC) -name '*.rej' -o -name '*.orig' | grep . || (echo "eco2-src: rejected hunks"; exit 1)
	python3 eco/eco1_design.py design.json $(ECO2_SRC) $(ECO2_SRC)/design.json
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# 2.1's script and settings, so that every cone the patch leaves alone comes
# out as it did for 2.1. This netlist is what the sign-off compares with.
eco2-synth: $(ECO2_STAMPS)/synth.$(ECO2_SYNTH_KEY)

$(ECO2_STAMPS)/synth.$(ECO2_SYNTH_KEY): $(STAMP_DIR)/synth.$(SYNTH_KEY) | $(ECO2_STAMPS)/src.$(ECO2_SRC_KEY)
	rm -rf $(ECO2_STAMPS)/synth.* $(ECO2_STAMPS)/map.* $(ECO2_SYNTH)
	mkdir -p $(ECO2_SYNTH)
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join(["-I " + i for i in d.get("inc") or []] + d["files"]))' \
	    $(ECO2_SRC)/design.json > $(ECO2_SYNTH)/sources.f
	$(call synth_command,$(ECO2_SYNTH)/sources.f,$(ECO2_SYNTH),$(SRAM_VIEWS),$(SYNTH_SDC)) \
	    > $(ECO2_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO2_SYNTH)/synth.log; exit 1)
	touch $@

# ---------------------------------------------------------------------------
# Changed cones mapped onto spare cells, and their proof
# ---------------------------------------------------------------------------
# The mapped, unrouted netlist of 2.2 is proved against the patched
# synthesis before anything is routed: the step fails otherwise.
eco2-map: $(ECO2_STAMPS)/map.$(ECO2_MAP_KEY)

$(ECO2_STAMPS)/map.$(ECO2_MAP_KEY): $(ECO2_STAMPS)/synth.$(ECO2_SYNTH_KEY) $(STAMP_DIR)/final.$(FINAL_KEY)
	rm -rf $(ECO2_STAMPS)/map.* $(ECO2_MAP)
	mkdir -p $(ECO2_MAP)
	ECO2_MAPPER="$(spare_map_command)" python3 eco/eco2_map.py $(SYNTH_DIR)/synth.v $(ECO2_SYNTH)/synth.v \
	    $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def $(ECO2_MAP) > $(ECO2_MAP)/map.log 2>&1 \
	    || (tail -30 $(ECO2_MAP)/map.log; exit 1)
	grep '^eco2_map:' $(ECO2_MAP)/map.log
	touch $@

# Touched nets on placement estimates, before and after the edits
eco2_estimate = ECO2_MODE=$(1) ECO2_LABEL=$(2) ECO2_WIRES=estimate ECO2_DB=$(ECO_RESULTS)/6_final.odb \
                ECO2_EDITS=$(3) ECO2_TIMING_OUT=$(ECO2_MAP)/estimate_$(2)_$(1).txt \
                $(call pnr_command,eco/eco2_estimate.tcl) > $(ECO2_MAP)/estimate_$(2)_$(1).log 2>&1 \
                || { tail -20 $(ECO2_MAP)/estimate_$(2)_$(1).log; exit 1; }

eco2-estimate: $(ECO2_STAMPS)/map.$(ECO2_MAP_KEY)
	$(foreach mode,func shift,$(call eco2_estimate,$(mode),before,$(abspath $(ECO2_MAP)/edits.txt));)
	$(foreach mode,func shift,$(call eco2_estimate,$(mode),after,$(abspath $(ECO2_MAP)/edits.txt));)
	tail -n 1 $(ECO2_MAP)/estimate_*.txt

endif

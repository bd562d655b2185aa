# ---------------------------------------------------------------------------
# eco1_release.mk  Function checks, pictures and own checks of release 1.1
# ---------------------------------------------------------------------------

ECO1_CONFIG := signoff/brx_eco1.toml

.PHONY: function-eco1 eco1-pictures eco1-final-checks eco1-final-checks-test

# ---------------------------------------------------------------------------
# Function checks of the patched RTL and testbench
# ---------------------------------------------------------------------------
function-eco1: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function_eco1

# ---------------------------------------------------------------------------
# Pictures of the ECO'd layout, new cells and spares marked
# ---------------------------------------------------------------------------
eco1-pictures: $(ECO1_STAMPS)/eco1.$(ECO1_KEY)
	mkdir -p $(ECO1_BUILD)/pictures
	ln -sfn $(abspath $(SRAM_VIEWS)) $(ECO1_BUILD)/views
	LAYOUT_DEF=$(abspath $(ECO1_BUILD)/final.def) LAYOUT_IMAGE=$(abspath $(ECO1_BUILD)/pictures/routed_full.png) \
	    LAYOUT_MARKS=$(abspath $(ECO1_BUILD)/pictures/marks.txt) \
	    $(call picture_command,eco/eco1_picture.tcl) > $(ECO1_BUILD)/pictures/routed.log 2>&1 \
	    || { tail -20 $(ECO1_BUILD)/pictures/routed.log; exit 1; }
	awk '$$1 == "spare" { printf "stroke #00a0ff circle %d,%d %d,%d\n", $$2, $$3, $$2 + 12, $$3 } \
	     $$1 == "new" { printf "stroke #ff00ff circle %d,%d %d,%d\n", $$2, $$3, $$2 + 6, $$3 }' \
	    $(ECO1_BUILD)/pictures/marks.txt > $(ECO1_BUILD)/pictures/marks.mvg
	convert $(ECO1_BUILD)/pictures/routed_full.png -fill none -strokewidth 5 -draw "$$(cat $(ECO1_BUILD)/pictures/marks.mvg)" \
	    -resize 1200x $(ECO1_BUILD)/pictures/brx_eco1_routed.png

# ---------------------------------------------------------------------------
# Own checks on the ECO'd layout and the patched RTL
# ---------------------------------------------------------------------------
# The floorplan check reads the placed 1.0 database, whose outline, macros,
# pins and placement the ECO keeps ([frozen] in the configuration).
ECO1_CHECKS := CHECK_DESIGN=$(ECO1_SRC)/design.json CHECKS_DIR=$(ECO1_BUILD)/checks \
               EQUIV_NETLIST=$(ECO1_BUILD)/final.v EQUIV_STAGES=$(ECO1_SYNTH)/stages \
               SCAN_NETLIST=$(ECO1_BUILD)/final.v SCAN_REPORT=$(ECO1_REPORTS)/scan_chains.rpt \
               RESET_NETLIST=$(ECO1_BUILD)/final.v ENABLE_NETLIST=$(ECO1_BUILD)/final.v \
               CLOCK_DB=$(ECO1_BUILD)/final.def HOP_DB=$(ECO1_FINAL_DB) \
               POWER_NETLIST=$(ECO1_BUILD)/final.v POWER_SPEF=$(ECO1_HANDOFF)/brx_tt_025C_1v80.spef

eco1-final-checks: eco1-handoff
	$(MAKE) --no-print-directory checks $(ECO1_CHECKS) POWER_VIEW=$(ECO1_HANDOFF)/brx_power

eco1-final-checks-test: eco1-final-checks
	$(MAKE) --no-print-directory checks-test $(ECO1_CHECKS)

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_sim.sh  Shift simulation through every scan chain
# ---------------------------------------------------------------------------
# scripts/scan_sim.sh NETLIST STITCH_REPORT WORK_DIR
# SIM_CHECK holds the simulator's command line, without sources.
set -u

netlist=$1
report=$2
work=$3
kit=$PDK_ROOT/sky130A/libs.ref

if [ ! -f "$netlist" ]; then
    echo "scan_sim: FAIL, $netlist not found"
    exit 1
fi
mkdir -p "$work"

# Chain lengths come from the stitch report, and the netlist's own chains
# are traced against them.
python3 scripts/scan_chains.py "$netlist" "$report" "$work/lengths.hex" > "$work/chains.log"
traced=$?
grep -v ' ok$' "$work/chains.log"
if [ ! -s "$work/lengths.hex" ]; then
    echo "scan_sim: FAIL, no chain lengths"
    exit 1
fi

sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$work/sram_model.v"

start=$SECONDS
$SIM_CHECK "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$work/sram_model.v" "$netlist" scripts/scan_shift_tb.sv +lengths="$work/lengths.hex" > "$work/shift.log" 2>&1
simulated=$?
grep -E '^ +chain|^ +[0-9]+( +[0-9]+){5} +(ok|FAIL)$|^scan_shift:' "$work/shift.log"
echo "scan_sim: $netlist, lengths from $report, simulation exit $simulated in $((SECONDS - start)) s, log $work/shift.log"

if [ $traced -ne 0 ] || [ $simulated -ne 0 ] || ! grep -q '^scan_shift: PASS' "$work/shift.log"; then
    echo "scan_sim: FAIL"
    exit 1
fi
echo "scan_sim: PASS"

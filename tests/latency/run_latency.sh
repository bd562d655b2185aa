#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_latency.sh  Latency bench on the RTL of one release
# ---------------------------------------------------------------------------
# tests/latency/run_latency.sh WORK_DIR DESIGN_JSON
# SIM_CHECK holds the simulator's command line, without sources.
set -u

work=$1
design=$2
kit=$PDK_ROOT/sky130A/libs.ref

if [ ! -f "$design" ]; then
    echo "run_latency: FAIL, $design not found"
    exit 1
fi
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for source in "${sources[@]}"; do
    if [ ! -f "$source" ]; then
        echo "run_latency: FAIL, $source not found"
        exit 1
    fi
done
mkdir -p "$work"
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$work/sram_model.v"

# Bench helpers of the top-level testbench, used as they are
start=$SECONDS
$SIM_CHECK "${sources[@]}" tb/brx_tb_codec.sv tb/brx_tb_frames.sv tests/latency/brx_latency_tb.sv \
    "$work/sram_model.v" "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$work/latency.log" 2>&1
status=$?
grep -E '^latency:' "$work/latency.log"
echo "run_latency: $design, simulation exit $status in $((SECONDS - start)) s, log $work/latency.log"

if [ $status -ne 0 ] || ! grep -q '^latency: PASS' "$work/latency.log"; then
    echo "run_latency: FAIL"
    exit 1
fi
echo "run_latency: PASS"

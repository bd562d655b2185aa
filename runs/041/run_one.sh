#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_one.sh  One latency run of the first-beat sweep of run 041
# ---------------------------------------------------------------------------
# runs/041/run_one.sh BENCH WORK_DIR POSITIONS PERIOD LANE OFFSET DISPARITY
# BENCH is the latency bench with runs/041/latency_sweep.patch applied.
# SIM_CHECK holds the simulator's command line, without sources or
# parameters (sim_bench_command of tools/checks.mk); -G sets a parameter.
set -u
bench=$(realpath "$1")
work=$2
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$work"
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$work/sram_model.v"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
$SIM_CHECK -GPOSITIONS=$3 -GCORE_PERIOD_NS=$4 -GLANE=$5 -GOFFSET=$6 -GDISPARITY=$7 \
    "${sources[@]}" tb/brx_tb_codec.sv tb/brx_tb_frames.sv "$bench" "$work/sram_model.v" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" > "$work/latency.log" 2>&1
echo "exit $?" >> "$work/latency.log"

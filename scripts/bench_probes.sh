#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bench_probes.sh  Testbench runs with the RTL probes of the register port
# ---------------------------------------------------------------------------
# scripts/bench_probes.sh WORK_DIR DESIGN_JSON
# SIM_BUILD builds a compiled bench with defines (sources appended),
# SIM_BINARY is the binary it writes, SIM_RUN_FLAGS its run options.
# BENCH_RUNS names other runs, and BENCH_PROBES=0 builds without the probes.
set -u

work=$1
design=$2
kit=$PDK_ROOT/sky130A/libs.ref
read -r -a runs <<< "${BENCH_RUNS:-reset_core abort_chain}"
probes=-DBRX_TB_RTL_PROBES
[ "${BENCH_PROBES:-1}" = 0 ] && probes=

if [ ! -f "$design" ]; then
    echo "bench_probes: FAIL, $design not found"
    exit 1
fi
mapfile -t sources < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
for source in "${sources[@]}"; do
    if [ ! -f "$source" ]; then
        echo "bench_probes: FAIL, $source not found"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$work/sram_model.v"

# Build with the probes, RTL only
$SIM_BUILD $probes "${sources[@]}" "$work/sram_model.v" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$SIM_BINARY" ]; then
    tail -20 "$work/build.log"
    echo "bench_probes: FAIL, the bench did not build"
    exit 1
fi

# Each run at the grade's period; a run passes on its last line alone
status=0
for run in "${runs[@]}"; do
    "$SIM_BINARY" $SIM_RUN_FLAGS +test=$run +seed=1 +period_ns=9.99 > "$work/$run.log" 2>&1
    last=$(grep -v '^- ' "$work/$run.log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
    grep -E '^register port at the core reset falls|^ERROR' "$work/$run.log" | head -5
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/$run.log"; then
        echo "bench_probes: $run PASS"
    else
        echo "bench_probes: $run FAIL, log $work/$run.log"
        status=1
    fi
done
if [ -n "$probes" ] && [[ " ${runs[*]} " == *" reset_core "* ]] \
   && ! grep -q '^register port at the core reset falls' "$work/reset_core.log"; then
    echo "bench_probes: FAIL, reset_core did not judge the register port's handshake"
    status=1
fi
[ $status -eq 0 ] && echo "bench_probes: PASS" || echo "bench_probes: FAIL"
exit $status

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_sim.sh  Four-state check of the control outputs after reset
# ---------------------------------------------------------------------------
# scripts/reset_sim.sh WORK_DIR SOURCE...
# SIM_CHECK holds the simulator's command line, without sources.
set -u

work=$1
shift
sources=("$@")
kit=$PDK_ROOT/sky130A/libs.ref

for source in "${sources[@]}"; do
    if [ ! -f "$source" ]; then
        echo "reset_sim: FAIL, $source not found"
        exit 1
    fi
done
mkdir -p "$work"
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$work/sram_model.v"

start=$SECONDS
# The kit's cell models come last, since they end implicit net declarations.
$SIM_CHECK "${sources[@]}" scripts/reset_check_tb.sv "$work/sram_model.v" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" > "$work/reset.log" 2>&1
status=$?
grep -E '^reset_check:' "$work/reset.log" | head -24
echo "reset_sim: ${#sources[@]} source files, simulation exit $status in $((SECONDS - start)) s, log $work/reset.log"

if [ $status -ne 0 ] || ! grep -q '^reset_check: PASS' "$work/reset.log"; then
    echo "reset_sim: FAIL"
    exit 1
fi
echo "reset_sim: PASS"

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_ratio.sh  Idle and full-load power from the workload run
# ---------------------------------------------------------------------------
# scripts/power_ratio.sh NETLIST WORK_DIR BENCH_FILE...
# The simulator and layout tool command lines come from the environment:
# SIM_BUILD, SIM_BINARY, SIM_RUN_FLAGS and PNR_CHECK, and POWER_SPEF if any.
# POWER_VIEW, if set, is the prefix of the .txt and .tsv power view.
set -u

netlist=$1
work=$2
shift 2
bench=("$@")
kit=$PDK_ROOT/sky130A/libs.ref
view=${POWER_VIEW:-}

fail() {
    echo "power_ratio: FAIL, $1"
    exit 1
}

# A view from an earlier run must not outlive a failed one
if [ -n "$view" ]; then
    rm -f "$view.txt" "$view.tsv"
fi

[ ${#bench[@]} -gt 0 ] || fail "design.json lists no bench files"
for input in "$netlist" "${bench[@]}"; do
    [ -f "$input" ] || fail "$input not found"
done
mkdir -p "$work"
rm -f "$work"/*.saif "$work"/*.log "$work"/*.json "$work"/*.tsv

# ---------------------------------------------------------------------------
# Gate-level model of the bench
# ---------------------------------------------------------------------------
# The kit's SRAM model prints every access unless VERBOSE is 0, so a quiet
# copy is made in the build folder.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$work/sram_model.v"

start=$SECONDS
$SIM_BUILD "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$work/sram_model.v" "$netlist" "${bench[@]}" scripts/power_run_tb.sv > "$work/build.log" 2>&1 \
    || { tail -5 "$work/build.log"; fail "the gate-level bench did not build"; }
echo "power_ratio: $netlist built with ${#bench[@]} bench files in $((SECONDS - start)) s"

# ---------------------------------------------------------------------------
# Workload and its windows
# ---------------------------------------------------------------------------
start=$SECONDS
"$SIM_BINARY" +test=workload $SIM_RUN_FLAGS > "$work/workload.log" 2>&1
status=$?
figure() {
    sed -n "s/^FIGURE $1 \([0-9]*\).*/\1/p" "$work/workload.log" | tail -1
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
full_start=$(figure full_start_ns)
full_end=$(figure full_end_ns)
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/workload.log" | tail -1)
echo "power_ratio: workload exit $status in $((SECONDS - start)) s, ${verdict:-no bench verdict},"\
     "idle $idle_start to $idle_end ns, full load $full_start to $full_end ns"
[[ $status -eq 0 && $verdict == "BENCH PASS"* ]] || fail "the workload run did not pass (see $work/workload.log)"
for value in "$idle_start" "$idle_end" "$full_start" "$full_end"; do
    [ -n "$value" ] || fail "the workload run printed no window (see $work/workload.log)"
done
printf 'window\tstart_ns\tend_ns\nidle\t%s\t%s\nfull\t%s\t%s\n' \
    "$idle_start" "$idle_end" "$full_start" "$full_end" > "$work/windows.tsv"

# Each window is dumped by a run of its own that stops at the window's end
start=$SECONDS
"$SIM_BINARY" +test=workload $SIM_RUN_FLAGS +window_start_ns=$idle_start +window_end_ns=$idle_end \
    +activity="$work/idle_run.saif" > "$work/idle_run.log" 2>&1 &
idle_job=$!
"$SIM_BINARY" +test=workload $SIM_RUN_FLAGS +window_start_ns=$full_start +window_end_ns=$full_end \
    +activity="$work/full_run.saif" > "$work/full_run.log" 2>&1
full_status=$?
wait $idle_job
idle_status=$?
echo "power_ratio: activity of both windows in $((SECONDS - start)) s"
[ "$idle_status" -eq 0 ] || fail "the idle window run ended with exit $idle_status (see $work/idle_run.log)"
[ "$full_status" -eq 0 ] || fail "the full-load window run ended with exit $full_status (see $work/full_run.log)"

python3 scripts/saif_window.py "$work/idle_run.saif" "$work/idle_window.saif" "$idle_start" "$idle_end" || fail "idle activity"
python3 scripts/saif_window.py "$work/full_run.saif" "$work/full_window.saif" "$full_start" "$full_end" || fail "full-load activity"

# ---------------------------------------------------------------------------
# Power of each window
# ---------------------------------------------------------------------------
for name in idle full; do
    POWER_NETLIST=$netlist POWER_ACTIVITY=$work/${name}_window.saif POWER_SCOPE=power_run_tb/bench/dut \
    POWER_OUT=$work/$name $PNR_CHECK scripts/power_report.tcl > "$work/${name}_power.log" 2>&1 \
        || { tail -5 "$work/${name}_power.log"; fail "no power report for the $name window"; }
done
python3 scripts/power_summary.py "$work" ${view:+"$view"}

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh  eqcheck of a scan-stitched netlist against the RTL
# ---------------------------------------------------------------------------
# tools/equiv.sh [--hints HINTS_DIR] NETLIST STAGES_DIR WORK_DIR RTL_FILE...
set -u

# A synthesis that infers clock gates writes hints beside its stages, and
# the proof may end undecided without them.
hints=
if [ "${1:-}" = --hints ]; then
    hints=$2
    shift 2
fi

netlist=$1
stages=$2
work=$3
shift 3
sources=("$@")

top=brx
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
clocks="core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, reg_clk"
budget_s=540

for input in "$netlist" "$stages" ${hints:+"$hints/hints.lec"} "$cell_lib" "$sram_lib" "${sources[@]}"; do
    if [ ! -e "$input" ]; then
        echo "equiv: FAIL, $input not found"
        exit 3
    fi
done

netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
if [ -n "$hints" ]; then
    hints=$(realpath "$hints")
fi
sources=($(realpath "${sources[@]}"))

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input copied below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
scripts=$PWD/scripts
cd "$work"

# ---------------------------------------------------------------------------
# Reference and candidate
# ---------------------------------------------------------------------------
cp "$cell_lib" "$sram_lib" in/
cell_lib=in/$(basename "$cell_lib")
sram_lib=in/$(basename "$sram_lib")
cp -r "$stages" in/stages
hint_paths="'in/stages'"
extra_keys=
if [ -n "$hints" ]; then
    cp -r "$hints" in/hints
    hint_paths="$hint_paths, 'in/hints'"
    # The hints name the keys that the job needs, such as clock_gates:
    # as_enables for inferred clock gates.
    extra_keys=$(sed -n 's/^# the job needs //p' in/hints/hints.lec)
fi

gatesyn ref --top $top --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings in/findings.txt -o in/reference.v "${sources[@]}" > reference.log 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -5 reference.log
    echo "equiv: FAIL, the reference was not written (exit $status)"
    exit 3
fi

python3 "$scripts/netlist.py" remove-output "$netlist" in/candidate.v scan_out > candidate.log || {
    cat candidate.log
    echo "equiv: FAIL, the candidate netlist was not written"
    exit 3
}

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
# The RTL reads past the end of some non-power-of-two tables (findings of
# kind x), where synthesis may pick any value, so an x of the reference is a
# don't-care. With six asynchronous clocks the pulse rule stays off.
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: [$hint_paths]
budget_wall_s: $budget_s
threads: 4
report_json: report.json
log_file: eqcheck.log
EOF
if [ -n "$extra_keys" ]; then
    echo "$extra_keys" >> job.yaml
fi

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------
start=$SECONDS
timeout $((budget_s + 60)) eqcheck --config job.yaml > run.log 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' run.log | tail -1)
echo "equiv: eqcheck exit $status after $((SECONDS - start)) s"
echo "${verdict:-no verdict line}" | fold -s -w 100 | sed 's/^/equiv:   /'
echo "equiv: reference from ${#sources[@]} RTL files, candidate $netlist${hints:+, hints $hints}, log $work/run.log"
case $status in
    0) echo "equiv: PASS" ;;
    1) echo "equiv: FAIL, not equivalent"; grep -i 'differ\|mismatch' run.log | head -8 ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    124) echo "equiv: FAIL, timed out" ;;
    *) echo "equiv: FAIL, eqcheck could not run"; tail -5 run.log ;;
esac
exit $status

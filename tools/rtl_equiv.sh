#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# rtl_equiv.sh  eqcheck of one RTL release against another
# ---------------------------------------------------------------------------
# tools/rtl_equiv.sh WORK_DIR GOLDEN.f CANDIDATE.f
set -u

work=$1
golden_list=$2
candidate_list=$3

top=brx
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
clocks="core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, reg_clk"
budget_s=900

for input in "$golden_list" "$candidate_list" "$cell_lib" "$sram_lib"; do
    if [ ! -f "$input" ]; then
        echo "rtl_equiv: FAIL, $input not found"
        exit 3
    fi
done

# Both lists hold one RTL file a line. Include folders are not passed on, so
# a list that names one is refused.
read_list() {
    local list=$1 line
    while read -r line; do
        case $line in
            ''|'#'*) ;;
            -I*) echo "rtl_equiv: FAIL, $list names an include folder" >&2; return 1 ;;
            *) [ -f "$line" ] || { echo "rtl_equiv: FAIL, $line of $list not found" >&2; return 1; }
               realpath "$line" ;;
        esac
    done < "$list"
}
golden=($(read_list "$golden_list")) || exit 3
candidate=($(read_list "$candidate_list")) || exit 3
if [ ${#golden[@]} -eq 0 ] || [ ${#candidate[@]} -eq 0 ]; then
    echo "rtl_equiv: FAIL, an empty file list"
    exit 3
fi

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input copied below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
scripts=$PWD/scripts
cd "$work"
cp "$cell_lib" "$sram_lib" in/
cell_lib=in/$(basename "$cell_lib")
sram_lib=in/$(basename "$sram_lib")

# ---------------------------------------------------------------------------
# Both releases as generic gates
# ---------------------------------------------------------------------------
# Each release is read, flattened and split into Yosys's one-bit gates by
# gatesyn, which stops before it optimizes them. Every register keeps its
# name, so that the proof pairs them. A value that the RTL leaves open (a
# read past the end of a table) is fixed by the same rule on both sides.
# The dump keeps scan_out in the port list with no driver, so the port is
# then taken off a copy.
write_gates() {
    local side=$1
    shift
    {
        echo "read_liberty $cell_lib"
        echo "read_liberty $sram_lib"
        for file in "$@"; do
            echo "read_rtl -undefined fixed -top $top $file"
        done
        echo "set_register_policy keep"
        echo "set_keep_registers"
        echo "link_design $top"
        echo "remove_ports scan_out"
        echo "synthesize -dump blast=$side.gates.v -stop_after blast"
    } > $side.tcl
    gatesyn $side.tcl > $side.log 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -s $side.gates.v ]; then
        tail -5 $side.log
        echo "rtl_equiv: FAIL, the $side gates were not written (exit $status)"
        return 1
    fi
    python3 "$scripts/netlist.py" remove-output $side.gates.v in/$side.v scan_out >> $side.log || {
        tail -5 $side.log
        echo "rtl_equiv: FAIL, the $side gates without scan_out were not written"
        return 1
    }
    rm -f $side.gates.v
}
write_gates golden "${golden[@]}" || exit 3
write_gates candidate "${candidate[@]}" || exit 3

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
# Registers are paired one to one and compared from the first frame. With
# free registers the search found no run that reaches a counter near its
# limit and left a changed saturation value undecided. With six
# asynchronous clocks the pulse rule stays off.
cat > job.yaml <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: strict
registers: paired
fine_cells: both
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: $budget_s
threads: 4
report_json: report.json
log_file: eqcheck.log
EOF

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------
start=$SECONDS
timeout $((budget_s + 60)) eqcheck --config job.yaml > run.log 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' run.log | tail -1)
echo "rtl_equiv: eqcheck exit $status after $((SECONDS - start)) s"
echo "${verdict:-no verdict line}" | fold -s -w 100 | sed 's/^/rtl_equiv:   /'
echo "rtl_equiv: golden from ${#golden[@]} RTL files of $golden_list, candidate from ${#candidate[@]} of $candidate_list, log $work/run.log"
case $status in
    0) echo "rtl_equiv: PASS" ;;
    1) echo "rtl_equiv: FAIL, not equivalent"; grep -o 'suspect: .*\|Found difference for .*' run.log | head -8 ;;
    2) echo "rtl_equiv: FAIL, no answer within the budget" ;;
    124) echo "rtl_equiv: FAIL, timed out" ;;
    *) echo "rtl_equiv: FAIL, eqcheck could not run"; tail -5 run.log ;;
esac
exit $status

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# blanket_hold.sh  Shift constraints with hold off between all clocks
# ---------------------------------------------------------------------------
# tests/cases/checks/blanket_hold.sh OUT_SDC
set -eu

{
    cat "${BRX_SHIFT_SDC:-constraints/brx_shift.sdc}"
    echo 'set_false_path -hold -from [get_clocks $other_clocks] -to [get_clocks core_clk]'
    echo 'set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other_clocks]'
} > "$1"
echo "blanket_hold: hold between core_clk and the other clocks taken off in $1"

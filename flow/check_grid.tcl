# ---------------------------------------------------------------------------
# check_grid.tcl  Supply grid connectivity
# ---------------------------------------------------------------------------

# Every strap, rail and SRAM ring of each supply must join one grid. Cells
# are not placed yet, so only the grid and the SRAM pins are judged here.
check_power_grid -net VDD
check_power_grid -net VSS

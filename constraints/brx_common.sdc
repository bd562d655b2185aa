# ---------------------------------------------------------------------------
# brx_common.sdc  Drivers, loads, derates and SRAM pin limits
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load         0.030 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% each way and its
# setup checks 10% more.
set sram_library [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_library
set_timing_derate -late  1.10 -cell_delay $sram_library
set_timing_derate -late  1.10 -cell_check $sram_library

# ---------------------------------------------------------------------------
# Transition limit
# ---------------------------------------------------------------------------
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell
# meets. Those pins are held to this design limit instead, and the layout
# flow drives them to 0.15 ns from within about 20 um of each pin group.
set_max_transition 0.75 [current_design]

# ---------------------------------------------------------------------------
# brx_shift.sdc  Scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Every clock comes from the tester at 25 MHz. No exception separates them, so
# the hops between clocks through lockup latches are timed.
set shift_period 40.0

foreach clock_port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk} {
    create_clock -name $clock_port -period $shift_period [get_ports $clock_port]
    set_clock_uncertainty -setup 0.50 [get_clocks $clock_port]
    set_clock_uncertainty -hold  0.05 [get_clocks $clock_port]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift selects the scan inputs of every flip-flop and opens every clock
# gate, and the reset bypass keeps shift data away from the reset pins.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source constraints/brx_common.sdc
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
set shift_budget 16.0

proc constrain_shift_ports {clock budget inputs outputs} {
    set reference [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $budget $inputs
        set_input_delay  {*}$reference -min 0.0     $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0.0     $outputs
    }
}

foreach lane {0 1 2 3} {
    constrain_shift_ports rx_clk$lane $shift_budget [get_ports "rx${lane}_rst_n rx${lane}_data[*] rx${lane}_sd"] {}
}

constrain_shift_ports core_clk $shift_budget \
    [get_ports {core_rst_n mac_ready dba_ready mpcp_time[*] scan_en scan_mode scan_in[*]}] \
    [get_ports {mac_valid mac_data[*] mac_be[*] mac_sof mac_eof mac_port[*] mac_llid[*] mac_err
                dba_valid dba_data[*] scan_out[*]}]

constrain_shift_ports reg_clk $shift_budget \
    [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}] \
    [get_ports {reg_ack reg_rdata[*]}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
set other_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk}]

# Shift captures only scan inputs, and every hop between clocks leaves a
# lockup latch on the launching clock's falling edge, half a period from the
# capture edge. Functional crossings end on data inputs that shift does not
# select, so hold between different clocks is not checked.
set_false_path -hold -from $other_clocks -to [get_clocks core_clk]
# Hold between different clocks, the other way, as above.
set_false_path -hold -from [get_clocks core_clk] -to $other_clocks

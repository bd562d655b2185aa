# ---------------------------------------------------------------------------
# brx_g100_shift.sdc  Scan shift mode constraints, 100 MHz grade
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
set shift_inputs {}

proc constrain_shift_ports {clock budget inputs outputs} {
    global shift_inputs
    set reference [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $budget $inputs
        set_input_delay  {*}$reference -min 0.0     $inputs
        dict lappend shift_inputs $clock {*}$inputs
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
set other_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk}

# Scan pin kind from the library
proc scan_pin_kind {lib_cell pin_name} {
    # The layout tool keeps the scan types on the cell's own pins, and
    # OpenSTA on the cell's test_cell view, so both are asked.
    foreach cell [list $lib_cell [$lib_cell test_cell]] {
        if {$cell eq "NULL"} continue
        set port [$cell find_liberty_port $pin_name]
        if {$port eq "NULL"} continue
        switch -glob -- [$port scan_signal_type] {
            input* - test_scan_in*                      { return scan_in }
            enable_inverted - test_scan_enable_inverted { return scan_enable_low }
            enable - test_scan_enable                   { return scan_enable }
        }
    }
    return other
}

# Data and scan enable pins of a scan cell, by hold check and scan type
proc scan_cell_pins {lib_cell} {
    set data    {}
    set enable  {}
    set scan_in 0
    foreach arc_set [$lib_cell timing_arc_sets] {
        if {[$arc_set role] ne "hold"} continue
        set name [[$arc_set to] name]
        switch [scan_pin_kind $lib_cell $name] {
            scan_in         { set scan_in 1 }
            scan_enable     { dict set enable $name 1 }
            scan_enable_low { dict set enable $name 0 }
            default         { lappend data $name }
        }
    }
    if {!$scan_in || ![dict size $enable]} {
        return {}
    }
    dict create data [lsort -unique $data] enable $enable
}

# Data inputs at the ends of crossings, on scan cells that this mode's
# constants hold on their scan input
proc crossing_data_pins {from_clocks to_clocks} {
    set launch [all_registers -clock [get_clocks $from_clocks] -output_pins]
    foreach clock $from_clocks {
        if {[dict exists $::shift_inputs $clock]} {
            lappend launch {*}[dict get $::shift_inputs $clock]
        }
    }
    set capture {}
    foreach cell [all_registers -clock [get_clocks $to_clocks]] {
        dict set capture [get_full_name $cell] 1
    }
    set pins_of {}
    set found   {}
    foreach pin [get_fanout -from $launch -endpoints_only -flat] {
        # An output port can share its net with logic after repair, and is
        # no register's data input.
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [get_cells -of_objects $pin]
        if {![dict exists $capture [get_full_name $cell]]} continue
        set master [get_property $cell ref_name]
        if {![dict exists $pins_of $master]} {
            dict set pins_of $master [scan_cell_pins [lindex [get_lib_cells -of_objects $cell] 0]]
        }
        set scan_pins [dict get $pins_of $master]
        if {![dict size $scan_pins] || [get_property $pin lib_pin_name] ni [dict get $scan_pins data]} continue
        set selected 1
        dict for {name value} [dict get $scan_pins enable] {
            set enable_pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
            if {[sta::pin_sim_logic_value $enable_pin] ne $value} {
                set selected 0
            }
        }
        if {$selected} {
            lappend found $pin
        }
    }
    if {![llength $found]} {
        error "brx_g100_shift.sdc: no data input of a scan flip-flop held on its scan input ends a crossing"
    }
    return $found
}

# Shift holds every scan flip-flop on its scan input, so the data inputs at
# the ends of crossings into core_clk are never captured and have no hold
# relation. Scan inputs and lockup latches keep their checks.
set_false_path -hold -from [get_clocks $other_clocks] -to [crossing_data_pins $other_clocks core_clk]
# The same for the crossings out of core_clk.
set_false_path -hold -from [get_clocks core_clk] -to [crossing_data_pins core_clk $other_clocks]

# ---------------------------------------------------------------------------
# brx_g100_func.sdc  Functional mode constraints, 100 MHz grade
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The grade is timed 10 ps short of 10 ns. At exactly 10 ns the testbench
# changes core_rst_n in the same time step as its monitor's sampling edge.
set core_period 9.99
set lane_period 16.0
set reg_period  20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 0.50 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold  0.05 [get_clocks rx_clk$lane]
}

create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.50 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/brx_common.sdc
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Lanes, rx_clk0 to rx_clk3
# ---------------------------------------------------------------------------
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx${lane}_data[*] rx${lane}_sd"]
    set_input_delay -clock rx_clk$lane -max 6.4 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 1.0 $lane_inputs
}

# ---------------------------------------------------------------------------
# MAC stream, DBA stream and local time, core_clk
# ---------------------------------------------------------------------------
set core_reference [at_mean_arrival core_clk]

set core_inputs  [get_ports {mac_ready dba_ready mpcp_time[*]}]
set core_outputs [get_ports {mac_valid mac_data[*] mac_be[*] mac_sof mac_eof mac_port[*] mac_llid[*] mac_err
                             dba_valid dba_data[*]}]
set_input_delay  {*}$core_reference -max 6.0 $core_inputs
set_input_delay  {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 5.5 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# ---------------------------------------------------------------------------
# Register port, reg_clk
# ---------------------------------------------------------------------------
set reg_reference [at_mean_arrival reg_clk]

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_reference -max 10.0 $reg_inputs
set_input_delay  {*}$reg_reference -min 0.0  $reg_inputs
set_output_delay {*}$reg_reference -max 10.0 $reg_outputs
set_output_delay {*}$reg_reference -min 0.0  $reg_outputs

# ---------------------------------------------------------------------------
# Scan ports, core_clk
# ---------------------------------------------------------------------------
set scan_budget [expr {0.4 * $core_period}]

set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay  {*}$core_reference -min 0.0          $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0.0          $scan_outputs

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
set other_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk}]

# Lane and register clocks are asynchronous to core_clk. Crossings into the
# core pass synchronizers and Gray-coded FIFO pointers, so only their delay is
# bounded. The bound stays under 80% of the launching clock's period, so that
# the bits of a Gray pointer never arrive a whole step apart.
set into_core_bound 10.0
set_max_delay $into_core_bound -ignore_clock_latency -from $other_clocks -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from $other_clocks -to [get_clocks core_clk]

# Crossings out of the core are launched on core_clk, whose period is now
# 9.99 ns, so their bound is 80% of that period.
set out_of_core_bound [expr {0.8 * $core_period}]
set_max_delay $out_of_core_bound -ignore_clock_latency -from [get_clocks core_clk] -to $other_clocks
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to $other_clocks

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
set reset_inputs [get_ports {core_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n reg_rst_n}]
set sd_inputs    [get_ports {rx0_sd rx1_sd rx2_sd rx3_sd}]

# Resets are asserted asynchronously and released through synchronizers, so
# only their delay is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
# Reset assertion has no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# Signal detect wakes the core through a two-stage synchronizer on core_clk.
set_max_delay 10.0 -ignore_clock_latency -from $sd_inputs -to [get_clocks core_clk]
# Signal detect has no hold relation to core_clk.
set_false_path -hold -from $sd_inputs -to [get_clocks core_clk]

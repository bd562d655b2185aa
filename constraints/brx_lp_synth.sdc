# ---------------------------------------------------------------------------
# brx_lp_synth.sdc  Synthesis constraints of release 2.1
# ---------------------------------------------------------------------------

source constraints/brx_g100_func.sdc

# ---------------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------------
# Synthesis times the reset ports to the clock of their domain in place of
# the functional bound. Under that bound the cleared registers count as
# untimed, and synthesis then infers no clock gate behind any of them. The
# layout and sign-off keep the functional constraints.
unset_path_exceptions -from $reset_inputs
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay 0.0 -clock rx_clk$lane [get_ports rx${lane}_rst_n]
}
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]

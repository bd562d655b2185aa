# ---------------------------------------------------------------------------
# write_def.tcl  DEF and netlist copies of a flow database
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)

# The placed netlist, with its scan chains, is the one proved against the RTL.
if {[info exists ::env(FLOW_NETLIST)]} {
    write_verilog $::env(FLOW_NETLIST)
}

# ---------------------------------------------------------------------------
# eco2_database.tcl  Database and netlist of the routed 2.2 layout
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd

# Libraries and the routed DEF
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(ECO2_SRAM_LEF)
read_def $::env(ECO2_DEF)

# Database for the views. The netlist leaves out cells that drive nothing
# (fill, taps, decaps and antenna diodes), as the flow's final netlist does.
write_db $::env(ECO2_DB_OUT)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set outputs 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] in {OUTPUT INOUT}} {
                incr outputs
            }
        }
        if {$outputs == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO2_NETLIST_OUT)
puts "eco2_database: [llength [[ord::get_db_block] getInsts]] cells, [llength [[ord::get_db_block] getNets]] nets"

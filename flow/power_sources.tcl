# ---------------------------------------------------------------------------
# power_sources.tcl  Supply feed points for the sign-off configuration
# ---------------------------------------------------------------------------

# Prints the [power] sources of signoff/brx.toml: one point at each end of
# every met5 strap, on the west and east core edges, where the supplies
# enter from the chip's grid.
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] <= [$core xMin]} {
                lappend points [format {["met5", %.2f, %.2f]} [expr {double([$core xMin]) / $dbu + 0.5}] $y]
            }
            if {[$box xMax] >= [$core xMax]} {
                lappend points [format {["met5", %.2f, %.2f]} [expr {double([$core xMax]) / $dbu - 0.5}] $y]
            }
        }
    }
    if {![llength $points]} {
        error "power_sources: no met5 strap of $net_name reaches the core edges"
    }
    puts "sources.$net_name = \["
    puts "    [join [lsort -dictionary $points] ",\n    "],"
    puts "\]"
}

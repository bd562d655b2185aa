# ---------------------------------------------------------------------------
# bypass_lockup.tcl  Scan chain copy with one lockup latch left out
# ---------------------------------------------------------------------------
# Run by the layout tool with HOP_DB (.odb or .def) and BYPASS_DB set.

set database $::env(HOP_DB)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set sram     sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
    read_def $database
}
source constraints/brx_shift.sdc

set block [ord::get_db_block]

# The first latch by name that is not clocked by core_clk is left out. Each
# such latch ends a segment of another clock, so its load is on core_clk.
proc clock_names {pin} {
    lmap clock [get_property $pin clocks] {get_property $clock name}
}

set chosen ""
foreach latch [lsort [lmap cell [all_registers -level_sensitive] {get_full_name $cell}]] {
    set inst [$block findInst $latch]
    set enable [get_pins -of_objects [get_cells $latch] -filter "is_register_clock == 1"]
    if {"core_clk" in [clock_names $enable]} continue
    set chosen $inst
    break
}
if {$chosen eq ""} {
    error "bypass_lockup: no lockup latch clocked off core_clk in $database"
}

# Loads of the latch move to its input net, which loses its wires
set input_net  [[$chosen findITerm D] getNet]
set output_net [[$chosen findITerm Q] getNet]
set moved 0
foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $chosen} continue
    $iterm disconnect
    $iterm connect $input_net
    incr moved
}
if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
}
set name [$chosen getName]
odb::dbInst_destroy $chosen
odb::dbNet_destroy $output_net

write_db $::env(BYPASS_DB)
puts "bypass_lockup: $name left out, $moved loads moved to [$input_net getName] in $::env(BYPASS_DB)"

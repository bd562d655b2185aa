# ---------------------------------------------------------------------------
# check_floorplan_flipped_macro.tcl  Floorplan check fails on a flipped SRAM
# ---------------------------------------------------------------------------
# Run by the layout tool after placement; passes when the check rejects the copy.

set placed_def build/brx/placed.def
set bad_def    build/brx/tests/flipped_macro.def
set platform   $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/brx/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $placed_def

# Turn u_port0_ram_a from MX to R0 in place, so its write pins face the centre.
set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_port0_ram_a?u_macro [$inst getName]]} {
        set flipped $inst
    }
}
if {$flipped eq ""} {
    puts "FAIL  no u_port0_ram_a in $placed_def"
    exit 1
}
set box [$flipped getBBox]
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setLocation [$box xMin] [$box yMin]
file mkdir [file dirname $bad_def]
write_def $bad_def

set ::env(CHECK_DEF) $bad_def
set failed [catch {exec [info nameofexecutable] -exit -no_init scripts/check_floorplan.tcl} output]
if {!$failed} {
    puts "FAIL  the floorplan check passed a flipped SRAM"
    exit 1
}
if {![regexp {FAIL\s+orientation/u_port0_ram_a\s+R0} $output]} {
    puts "FAIL  the floorplan check failed, but not on the orientation of u_port0_ram_a"
    puts $output
    exit 1
}
puts "PASS  the floorplan check rejects u_port0_ram_a in R0"

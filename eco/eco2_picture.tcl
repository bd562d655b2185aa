# ---------------------------------------------------------------------------
# eco2_picture.tcl  PNG of the 2.2 layout with the spares in use
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef [file dirname $::env(LAYOUT_DEF)]/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 1.0 $::env(LAYOUT_IMAGE)

# ---------------------------------------------------------------------------
# Marks
# ---------------------------------------------------------------------------
# The centre of each spare that the ECO connects, in image pixels (one
# micron each, y from the top), for the make rule to circle.
set used [split [string trim [read [open $::env(LAYOUT_USED)]]] \n]
set marks [open $::env(LAYOUT_MARKS) w]
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco2_picture: spare $name not found"
        exit 1
    }
    set box [$inst getBBox]
    set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
    set y [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) / $dbu)}]
    puts $marks "$x $y"
}
close $marks
exit

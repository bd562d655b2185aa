# ---------------------------------------------------------------------------
# check_floorplan_flipped_macro.tcl  Floorplan check fails on misplaced SRAMs
# ---------------------------------------------------------------------------
# Run by the layout tool after placement; passes when the check rejects each
# copy.

set build_dir  [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/brx"}]
set placed_def $build_dir/placed.def
set test_dir   $build_dir/tests
set platform   $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $placed_def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $test_dir

proc find_macro {wrapper} {
    foreach inst [$::block getInsts] {
        if {[string match ${wrapper}?u_macro [$inst getName]]} {
            return $inst
        }
    }
    puts "FAIL  no $wrapper in $::placed_def"
    exit 1
}

proc move_macro {inst x y orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
}

# The check must reject the copy, and name the expected fault.
proc expect_failure {bad_def pattern fault} {
    set ::env(CHECK_DEF) $bad_def
    set failed [catch {exec [info nameofexecutable] -exit -no_init scripts/check_floorplan.tcl} output]
    if {!$failed} {
        puts "FAIL  the floorplan check passed $fault"
        exit 1
    }
    if {![regexp $pattern $output]} {
        puts "FAIL  the floorplan check failed, but not on $fault"
        puts $output
        exit 1
    }
    puts "PASS  the floorplan check rejects $fault"
}

# ---------------------------------------------------------------------------
# Flipped SRAM
# ---------------------------------------------------------------------------
# Turn u_port0_ram_a from MX to R0 in place, so its write pins face the centre.
set flipped [find_macro u_port0_ram_a]
set box [$flipped getBBox]
set flipped_x [$box xMin]
set flipped_y [$box yMin]
move_macro $flipped $flipped_x $flipped_y R0
write_def $test_dir/flipped_macro.def
move_macro $flipped $flipped_x $flipped_y MX

# ---------------------------------------------------------------------------
# Ranging SRAM back in the centre band
# ---------------------------------------------------------------------------
# u_rng_ram goes to the east end of the centre band, mirrored, where it stood
# before it joined the south row.
set rng  [find_macro u_rng_ram]
set core [$block getCoreArea]
set south_top    [[[find_macro u_port2_ram_a] getBBox] yMax]
set north_bottom [[[find_macro u_port0_ram_a] getBBox] yMin]
set rng_box [$rng getBBox]
set rng_x [expr {[$core xMax] - 50 * $dbu - [$rng_box dx]}]
set rng_y [expr {($south_top + $north_bottom - [$rng_box dy]) / 2}]
move_macro $rng $rng_x $rng_y MX
write_def $test_dir/centre_macro.def
move_macro $rng [$rng_box xMin] [$rng_box yMin] R0

# ---------------------------------------------------------------------------
# South band too thin
# ---------------------------------------------------------------------------
# The south row drops to 20 um above the core edge, which leaves no room for
# the row cut and the driver windows in front of its write faces.
set low_y [expr {[$core yMin] + 20 * $dbu}]
foreach wrapper {u_port2_ram_a u_port2_ram_b u_port3_ram_a u_port3_ram_b u_rng_ram} {
    set inst [find_macro $wrapper]
    move_macro $inst [[$inst getBBox] xMin] $low_y R0
}
write_def $test_dir/thin_band.def

expect_failure $test_dir/flipped_macro.def {FAIL\s+orientation/u_port0_ram_a\s+R0} "u_port0_ram_a in R0"
expect_failure $test_dir/centre_macro.def {FAIL\s+position/u_rng_ram.*FAIL\s+centre_band/open} "u_rng_ram in the centre band"
expect_failure $test_dir/thin_band.def {FAIL\s+bands/south\s+20.00 um} "a south band of 20 um"

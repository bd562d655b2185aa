# ---------------------------------------------------------------------------
# check_floorplan_moved_strap.tcl  Floorplan check fails on moved strap ends
# ---------------------------------------------------------------------------
# Run by the layout tool after placement, with CHECK_STRAP_ENDS set; passes
# when the check rejects the copy.

set build_dir  [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/brx"}]
set placed_def $build_dir/placed.def
set test_dir   $build_dir/tests
file mkdir $test_dir

if {![info exists ::env(CHECK_STRAP_ENDS)]} {
    puts "FAIL  CHECK_STRAP_ENDS is not set, so the check holds no strap ends"
    exit 1
}

# ---------------------------------------------------------------------------
# One VDD strap a row higher
# ---------------------------------------------------------------------------
# The copy is made in the DEF text, so that only the strap's own shape moves
# and its vias stay where they were.
set channel [open $placed_def r]
set text [read $channel]
close $channel

set start [string first "\nSPECIALNETS" $text]
set vdd   [string first "\n    - VDD " $text $start]
set strap_pattern {NEW met5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)}
if {$start < 0 || $vdd < 0 || ![regexp -indices -start $vdd $strap_pattern $text found]} {
    puts "FAIL  no met5 strap of VDD in $placed_def"
    exit 1
}
regexp $strap_pattern [string range $text {*}$found] -> width x0 y0 x1 y1
set moved_y [expr {$y0 + 2720}]
set text [string replace $text {*}$found "NEW met5 $width + SHAPE STRIPE ( $x0 $moved_y ) ( $x1 $moved_y )"]

set channel [open $test_dir/moved_strap.def w]
puts -nonewline $channel $text
close $channel

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set ::env(CHECK_DEF) $test_dir/moved_strap.def
set failed [catch {exec [info nameofexecutable] -exit -no_init scripts/check_floorplan.tcl} output]
set fault [format "a VDD strap moved from y %.2f to %.2f um" [expr {$y0 / 1000.0}] [expr {$moved_y / 1000.0}]]
if {!$failed} {
    puts "FAIL  the floorplan check passed $fault"
    exit 1
}
if {![regexp {FAIL\s+strap_ends/sources.*FAIL\s+strap_ends/others} $output]} {
    puts "FAIL  the floorplan check failed, but not on $fault"
    puts $output
    exit 1
}
puts "PASS  the floorplan check rejects $fault"

# ---------------------------------------------------------------------------
# release_pins.tcl  Signal pins copied from the release layout
# ---------------------------------------------------------------------------

# The grade replaces release 1.1 in a chip's floorplan, so every signal pin
# keeps the layer, shape and place that it has in the released layouts,
# given as RELEASE_PINS_DEF. The supply pins come with the grid.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set def_file $::env(RELEASE_PINS_DEF)

if {![file exists $def_file]} {
    error "release_pins: $def_file not found; make place builds it"
}

set channel [open $def_file r]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^PINS } $line]} {
        set section pins
        break
    }
}
while {[gets $channel line] >= 0 && ![regexp {^END PINS} $line]} {
    append section \n$line
}
close $channel
if {$section eq "pins"} {
    error "release_pins: no PINS section in $def_file"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set copied 0
set pin_pattern {\n    - (\S+) \+ NET \S+([^;]*);}
foreach {- name body} [regexp -all -inline $pin_pattern $section] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body -> layer_name x0 y0 x1 y1]} {
        error "release_pins: no shape for $name"
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $body -> status x y orient]} {
        error "release_pins: no place for $name"
    }
    if {$orient ne "N"} {
        error "release_pins: $name is placed in $orient, only N is copied"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "release_pins: $name of the release is no port of this netlist"
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    # DEF's FIXED is the database's FIRM.
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied
}

# Every signal port of the netlist must have found its pin.
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "release_pins: [llength $missing] ports have no pin in the release, such as [lindex $missing 0]"
}
puts "release_pins: $copied pins copied from $def_file"

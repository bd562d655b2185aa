# ---------------------------------------------------------------------------
# check_placed.tcl  Stops placement on open timing, bad macros or supplies
# ---------------------------------------------------------------------------

set block    [ord::get_db_block]
set problems {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
    lappend problems "unconstrained endpoints:\n$unconstrained"
}

# Both modes' constraints are read again here, and every name in them must
# find its object. The session ends with the functional mode loaded.
foreach sdc [lreverse $::env(BRX_MODE_SDC)] {
    with_output_to_variable sdc_messages {source $sdc}
    foreach line [split $sdc_messages \n] {
        if {[regexp {not found|matches nothing|no objects} $line]} {
            lappend problems "[file tail $sdc]: $line"
        }
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$name is in [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            set example "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$open_supplies} {
    lappend problems "$open_supplies supply pins unconnected, such as $example"
}

if {[llength $problems]} {
    error "check_placed:\n[join $problems \n]"
}
puts "check_placed: constraints, macros and supplies are in order"

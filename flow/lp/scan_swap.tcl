# ---------------------------------------------------------------------------
# scan_swap.tcl  Scan swap and test enables of the leaf clock gates
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [info script]]] scan_swap.tcl]

# ---------------------------------------------------------------------------
# Leaf gate test enables
# ---------------------------------------------------------------------------
# Synthesis ties the test enable of each gate that it infers low. Every
# gate is opened by scan_en instead, so that scan shift clocks each chain
# through the gated flip-flops. The regional and lane gates of the clock
# control already take scan_en from the RTL.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set ties    {}
set leaves  0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[string match u_clock_control.*.u_cell [$inst getName]]} continue
    set test_enable [$inst findITerm SCE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} continue
    if {$old ne "NULL"} {
        $test_enable disconnect
        lappend ties $old
    }
    $test_enable connect $scan_enable
    incr leaves
}

# Tie cells and nets left without loads
set removed 0
foreach net [lsort -unique $ties] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {$driver ne "" && [string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
        set other_loads 0
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [llength [$other getITerms]] > 1} {
                incr other_loads
            }
        }
        if {$other_loads} continue
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
                odb::dbNet_destroy $other
            }
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}

puts "scan_swap: $leaves leaf clock gates take scan_en, $removed tie cells removed"

# ---------------------------------------------------------------------------
# scan_swap.tcl  Replace flip-flops by their scan versions
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_masters {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each flip-flop is rebuilt under its own name with the scan master of the
# same drive. Its scan input loops back from its own output until the chains
# are stitched after the first placement.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master_name -> family drive]} continue
    if {![dict exists $scan_masters $family]} {
        if {[regexp {^sky130_fd_sc_hd__s?e?df} $family]} {
            lappend skipped "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster [dict get $scan_masters $family]_$drive]
    if {$scan_master eq "NULL"} {
        lappend skipped "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $connections CLK]} {
        error "scan_swap: [$inst getName] has no clock"
    }
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block ${name}_scan_q]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
    incr swapped
}

puts "scan_swap: $swapped flip-flops replaced"
if {[llength $skipped]} {
    error "scan_swap: no scan version for [llength $skipped] sequential cells, such as [lindex $skipped 0]"
}

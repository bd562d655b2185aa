# ---------------------------------------------------------------------------
# post_cts.tcl  Register clock trees, timing repair, area recovery
# ---------------------------------------------------------------------------

set lp_dir [file dirname [info script]]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# Regions that the tree leaves far ahead of the latest register are
# brought later (on 2.1's clock wire figures, as the tree was built).
source $lp_dir/clock_balance.tcl

# Timing repair goes on with the platform's wire figures, as before.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement


# ---------------------------------------------------------------------------
# A tree on every clock port
# ---------------------------------------------------------------------------
# The tree builder may leave a clock of ten registers or fewer with no
# tree, as gating can leave reg_clk or a lane's ungated net. Such a net gets
# one buffer at the centre of its registers.
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set registers {}
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)} $master]} {
            set buffered 1
        } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1} && ![string match *sdlclkp* $master]} {
            lappend registers $iterm
        }
    }
    if {$buffered || ![llength $registers]} continue
    set x 0.0
    set y 0.0
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double($dbu)}]
        set y [expr {$y + $inst_y / double($dbu)}]
    }
    set count [llength $registers]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name ${port}_tree -net_name ${port}_tree
    puts "post_cts: $port drove $count registers without a tree, one buffer added"
}

source [file join [file dirname $lp_dir] post_cts.tcl]
source $lp_dir/area_recovery.tcl

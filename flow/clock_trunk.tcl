# ---------------------------------------------------------------------------
# clock_trunk.tcl  core_clk trunk, clock root and fixed gates
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure, so the names that the
# procedures below read are declared global.
global block dbu

set flow_dir [file dirname [info script]]
source $flow_dir/tie_padding.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

proc sram_box {wrapper} {
    set box [[$::block findInst $wrapper.u_macro] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc gate_cell {name} {
    set inst [$::block findInst u_clock_control.$name.u_cell]
    if {$inst eq "NULL"} {
        error "clock_trunk: no clock gate $name"
    }
    return $inst
}

# The enable flip-flop of a gate, behind any buffers that repair put on the
# enable net.
proc enable_flop {gate} {
    set net [[$gate findITerm GATE] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    error "clock_trunk: no enable flip-flop found for [$gate getName]"
}

# ---------------------------------------------------------------------------
# Gates and enables stay where the placement stage put them
# ---------------------------------------------------------------------------
# The tree builder would otherwise move each gate towards its registers and
# size it down, which puts the regional gates far from the root.
set regions {u_gate_port0 u_gate_port1 u_gate_port2 u_gate_port3 u_gate_dec u_gate_rpt}
set lanes   {u_gate_rx0 u_gate_rx1 u_gate_rx2 u_gate_rx3}
set root_pins {}
foreach name [concat $regions $lanes] {
    set gate [gate_cell $name]
    set flop [enable_flop $gate]
    $gate setPlacementStatus FIRM
    $flop setPlacementStatus FIRM
    set_dont_touch [sta::db_to_sta_inst $gate]
    if {$name in $regions} {
        lappend root_pins [$gate findITerm CLK]
    }
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# One buffer stands at the core_clk pin on the south edge and drives the
# trunk up the channel between u_port2_ram_b and u_port3_ram_a to the root
# buffer in the centre band.
set pin     [[$block findBTerm core_clk] getBBox]
set pin_x   [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
set core    [$block getCoreArea]
lassign [sram_box u_port2_ram_b] - - - south_top
lassign [sram_box u_port0_ram_a] - north_bottom
set root_y  [expr {($south_top + $north_bottom) / 2}]

set clock_cell sky130_fd_sc_hd__clkbuf_16
set pin_buffer [insert_buffer -net core_clk -buffer_cell $clock_cell \
    -location [list $pin_x [expr {[um [$core yMin]] + 3.0}]] \
    -buffer_name clock_trunk_pin -net_name clock_pin]
set root_buffer [insert_buffer -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $pin_buffer]/X]]] \
    -buffer_cell $clock_cell -location [list $pin_x [expr {$root_y - 20.0}]] \
    -buffer_name clock_root -net_name clock_trunk]

# Each insertion leaves the loads on the old net, so the root net is looked
# up only once both buffers stand.
set root_net [get_nets -of_objects [get_pins [get_full_name $root_buffer]/X]]

# The trunk climbs on met3 and met4. Its short pieces on the lower layers
# keep the default width, whose contacts are the only square ones. The tree
# builder gives the root nets it finds a rule of its own, so the trunk gets
# this one in POST_CTS_TCL.
create_ndr -name clock_trunk_rule -width {met3:met4 *2} -spacing {met3:met4 *2}

# ---------------------------------------------------------------------------
# Root net and always-on branch
# ---------------------------------------------------------------------------
# The root net carries only the six regional gates and is kept as it is, so
# the tree balances the regions below the gates. Every core_clk register
# hangs on the always-on buffer, the enable flip-flops beside the gates too:
# in scan shift the reset bypass puts them on the core_rst_n port paths,
# whose registers must lie within 1.2 ns of the mean clock arrival.
set root_names [lmap iterm $root_pins {get_full_name [sta::db_to_sta_pin $iterm]}]
set always_on {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {[get_full_name $pin] ni $root_names} {
        lappend always_on [get_full_name $pin]
    }
}
set always_on_buffer [insert_buffer -load_pins $always_on -buffer_cell $clock_cell \
    -location [list [expr {$pin_x + 10.0}] [expr {$root_y - 20.0}]] \
    -buffer_name clock_always_on -net_name clock_always_on]

set_dont_touch [list $pin_buffer $root_buffer $always_on_buffer]
set_dont_touch $root_net

puts [format "clock_trunk: trunk from %.1f um to the root at %.1f um, %d registers on the always-on branch" \
    $pin_x $root_y [llength $always_on]]

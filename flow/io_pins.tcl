# ---------------------------------------------------------------------------
# io_pins.tcl  Pin regions by interface and side
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure, so shared names are global.
global block dbu sram_master sram_boxes

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

proc um {value} { expr {double($value) / $::dbu} }

set die        [$block getDieArea]
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right  [um [$die xMax]]
set die_top    [um [$die yMax]]

# ---------------------------------------------------------------------------
# Bands from the SRAM rows
# ---------------------------------------------------------------------------
set row_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set sram_height [um [$box dy]]
    dict set sram_boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend row_bottoms [um [$box yMin]]
}
set south_row_bottom  [tcl::mathfunc::min {*}$row_bottoms]
set north_row_bottom  [tcl::mathfunc::max {*}$row_bottoms]
set south_band_top    $south_row_bottom
set centre_bottom     [expr {$south_row_bottom + $sram_height}]
set centre_top        $north_row_bottom
set north_band_bottom [expr {$north_row_bottom + $sram_height}]
set centre_middle     [expr {($centre_bottom + $centre_top) / 2}]

proc sram_box {wrapper} {
    dict for {name box} $::sram_boxes {
        if {[string match "${wrapper}\[./\]*" $name]} {
            return $box
        }
    }
    error "no $::sram_master inside $wrapper"
}

proc ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

proc region {edge from to} {
    format "%s:%.2f-%.2f" $edge $from $to
}

# ---------------------------------------------------------------------------
# West: lanes, lane 0 northmost
# ---------------------------------------------------------------------------
# Lane 0 northmost: lane 0 in the north band, lanes 1 and 2 in the centre
# band and lane 3 in the south band.
set lane_regions [list \
    [region left $north_band_bottom $die_top] \
    [region left $centre_middle $centre_top] \
    [region left $centre_bottom $centre_middle] \
    [region left $die_bottom $south_band_top]]
foreach lane {0 1 2 3} {
    set_io_pin_constraint -region [lindex $lane_regions $lane] \
        -pin_names [ports [list rx_clk$lane rx${lane}_rst_n "rx${lane}_data\\\[*" rx${lane}_sd]]
}

# ---------------------------------------------------------------------------
# East: MAC stream north, DBA stream and local time south
# ---------------------------------------------------------------------------
# The centre band reaches the east edge, and the two groups meet at its
# middle, so that the output stage and the REPORT parser both stand in it.
set_io_pin_constraint -region [region right $centre_middle $die_top] \
    -pin_names [ports {mac_*}]
set_io_pin_constraint -region [region right $die_bottom $centre_middle] \
    -pin_names [ports {dba_* mpcp_time*}]

# ---------------------------------------------------------------------------
# South: register port east, core clock and reset centre
# ---------------------------------------------------------------------------
# core_clk enters below the channel between u_port2_ram_b and u_port3_ram_a,
# which its trunk climbs to the clock root in the centre band.
set clock_x [expr {([lindex [sram_box u_port2_ram_b] 2] + [lindex [sram_box u_port3_ram_a] 0]) / 2}]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $clock_x $die_bottom] -force_to_die_boundary
set_io_pin_constraint -region [region bottom [expr {$clock_x - 25}] [expr {$clock_x + 25}]] \
    -pin_names [ports {core_rst_n}]

set register_left [lindex [sram_box u_port3_ram_b] 2]
set_io_pin_constraint -region [region bottom $register_left $die_right] \
    -pin_names [ports {reg_*}]

# ---------------------------------------------------------------------------
# North: scan
# ---------------------------------------------------------------------------
set_io_pin_constraint -region [region top $die_left $die_right] \
    -pin_names [ports {scan_*}]

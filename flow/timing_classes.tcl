# ---------------------------------------------------------------------------
# timing_classes.tcl  Failing setup paths of a placed database
# ---------------------------------------------------------------------------

set corner_libs $::env(SLOW_LIB_FILES)
set out_file    $::env(CLASS_OUT)
set slack_limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]

foreach library $corner_libs {
    read_liberty $library
}
read_db $::env(CLASS_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(CLASS_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# One path per failing endpoint
# ---------------------------------------------------------------------------
# Logic levels count the cell arcs between the launching register (or input
# port) and the capturing pin, buffers and inverters included.
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit]
set channel [open $out_file w]
puts $channel "slack\tlevels\tstart\tend\tend_clock"
foreach path $paths {
    set pins [[$path path] pins]
    set levels 0
    set previous ""
    foreach pin $pins {
        set instance [$pin instance]
        if {$instance ne "NULL" && $instance ne "" && $instance ne $previous} {
            incr levels
            set previous $instance
        }
    }
    # The launching register's clock pin is the last clock pin ahead of the
    # data, clock gates on the way aside.
    set start [get_full_name [lindex $pins end]]
    foreach pin [lreverse $pins] {
        set name [get_full_name $pin]
        if {[regexp {/(CLK|clk0|clk1)$} $name]
            && ![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set start $name
        }
        if {[regexp {/(Q|Q_N|dout[01]\[[0-9]+\])$} $name]} {
            break
        }
    }
    set end   [get_full_name [$path pin]]
    set end_clock [$path target_clk]
    puts $channel [format "%.3f\t%d\t%s\t%s\t%s" [sta::time_sta_ui [$path slack]] [expr {$levels - 1}] $start $end \
        [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}]]
}
close $channel
puts "timing_classes: [llength $paths] failing endpoints written to $out_file"

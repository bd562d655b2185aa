# ---------------------------------------------------------------------------
# eco2_check.tcl  Rule check and antennas around the changed nets
# ---------------------------------------------------------------------------

set label   $::env(ECO2_LABEL)
set out_dir $::env(ECO2_CHECK_DIR)
file mkdir $out_dir

foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Design rules in the areas of the change
# ---------------------------------------------------------------------------
set count 0
foreach line [split [string trim [read [open $::env(ECO2_WINDOWS)]]] \n] {
    drt::check_drc -box $line -output_file $out_dir/drc_${label}_$count.rpt
    incr count
}
puts "eco2_check: $label, $count areas checked"

# ---------------------------------------------------------------------------
# Antennas of each changed net
# ---------------------------------------------------------------------------
# One report a net, listed in nets_LABEL.txt in the same order.
set listing [open $out_dir/nets_$label.txt w]
set count 0
foreach name [split [string trim [read [open $::env(ECO2_NETS)]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $listing "$name -"
        continue
    }
    check_antennas -net [$net getName] -verbose -report_file $out_dir/antenna_${label}_$count.rpt
    puts $listing "$name antenna_${label}_$count.rpt"
    incr count
}
close $listing

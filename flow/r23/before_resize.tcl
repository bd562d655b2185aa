# ---------------------------------------------------------------------------
# before_resize.tcl  Seeded sinks freed, then the steps of 2.1
# ---------------------------------------------------------------------------

set r23_dir [file dirname [info script]]
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "before_resize: $freed seeded cells freed"
source [file dirname $r23_dir]/g100/before_resize.tcl

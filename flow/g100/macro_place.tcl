# ---------------------------------------------------------------------------
# macro_place.tcl  SRAM rows of the grade, channel mouths kept free
# ---------------------------------------------------------------------------

set g100_dir [file dirname [info script]]
source [file dirname $g100_dir]/macro_place.tcl

# ---------------------------------------------------------------------------
# Channel mouths
# ---------------------------------------------------------------------------
# The SRAMs close met1 to met3, so the wires along a row edge and those that
# enter a channel meet in the first rows beyond the channel's ends. Cells
# placed there overflowed global routing, so soft blockages keep the rows
# 15 um beyond both ends of every channel free.
set mouth_depth 15.0
set core_right_edge [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set mouths 0
foreach row_y [list $south_row_y $north_row_y] {
    set row {}
    foreach inst $srams {
        set box [$inst getBBox]
        if {abs([$box yMin] / double($dbu) - $row_y) < 0.01} {
            lappend row [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    set row [lsort -real -index 0 $row]
    set edges [concat [list $core_left] {*}$row [list $core_right_edge]]
    set row_top [expr {$row_y + $sram_height}]
    foreach {x0 x1} $edges {
        if {$x1 - $x0 < 1.0} continue
        foreach {y0 y1} [list [expr {$row_y - $mouth_depth}] $row_y $row_top [expr {$row_top + $mouth_depth}]] {
            set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
            $blockage setSoft
            incr mouths
        }
    }
}
puts "macro_place: $mouths soft blockages over the channel mouths"

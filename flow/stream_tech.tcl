# ---------------------------------------------------------------------------
# stream_tech.tcl  Run-time copy of the stream-out technology
# ---------------------------------------------------------------------------
# tclsh flow/stream_tech.tcl OUTPUT.lyt

lassign $argv output_file
set template $env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

set channel [open $template r]
set text [read $channel]
close $channel

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------
# The platform's layer map has no entry for fill, so density fill would
# land on datatype 28 of the drawn metal layers. The kit keeps metal fill on
# its own layers.
set fill_layers {met1 36 met2 41 met3 34 met4 51 met5 59}
set entries {}
foreach {layer number} $fill_layers {
    lappend entries "'$layer.FILL : $number/28'"
}
set lefdef_start [string first <lefdef> $text]
set map_start    [string first "<layer-map>layer_map(" $text $lefdef_start]
if {$lefdef_start < 0 || $map_start < 0} {
    error "stream_tech: no layer map for DEF in $template"
}
set insert_at [expr {$map_start + [string length "<layer-map>layer_map("]}]
set text "[string range $text 0 [expr {$insert_at - 1}]][join $entries \;]\;[string range $text $insert_at end]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Pin shapes go out as drawn metal (datatype 20), so that the wires which
# end on a pin overlap metal in the deck's checks. Labels stay on their own
# datatype.
set replacements {
    {<special-pins-suffix-string>.pin</special-pins-suffix-string>}
    {<special-pins-suffix-string>.drawing</special-pins-suffix-string>}
    {<special-pins-datatype-string>16</special-pins-datatype-string>}
    {<special-pins-datatype-string>20</special-pins-datatype-string>}
}
foreach {old new} $replacements {
    if {[string first $old $text] < 0} {
        error "stream_tech: $old not found in $template"
    }
    set text [string map [list $old $new] $text]
}

file mkdir [file dirname $output_file]
set channel [open $output_file.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $output_file.tmp $output_file
puts "stream_tech: fill on [expr {[llength $fill_layers] / 2}] layers, pins on datatype 20"

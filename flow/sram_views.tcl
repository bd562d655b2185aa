# ---------------------------------------------------------------------------
# sram_views.tcl  Run-time copies of the SRAM views
# ---------------------------------------------------------------------------

lassign $argv output_dir
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set kit_dir     $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output_dir

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# ---------------------------------------------------------------------------
# LEF with antenna gate area
# ---------------------------------------------------------------------------
# The kit's LEF has no antenna values, so the router cannot protect nets that
# end on SRAM inputs. Each input pin gets the gate area of a small inverter.
set lef_text ""
set inserted 0
foreach line [split [read_file $kit_dir/lef/$sram_master.lef] \n] {
    append lef_text $line \n
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        append lef_text "      ANTENNAGATEAREA 0.06 ;\n"
        incr inserted
    }
}
if {$inserted == 0} {
    error "no input pins found in $sram_master.lef"
}
write_file $output_dir/$sram_master.lef [string trimright $lef_text \n]\n

# ---------------------------------------------------------------------------
# Liberty with an achievable address and mask pin limit
# ---------------------------------------------------------------------------
# The 0.04 ns limit stops repair at the slow corner. The flow copy holds the
# same pins to 0.15 ns, so that repair still drives them hard from close by.
# The typical view serves both corners of the flow, under two library names
# so that each corner loads it.
set lib_text ""
set replaced 0
foreach line [split [read_file $kit_dir/lib/${sram_master}_TT_1p8V_25C.lib] \n] {
    if {[regsub {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $line {\10.15\2} line]} {
        incr replaced
    }
    append lib_text $line \n
}
if {$replaced != 3} {
    error "expected 3 pin limits in the SRAM Liberty, found $replaced"
}
foreach corner {slow fast} {
    set corner_text [regsub {^library\s*\(([^)]*)\)} $lib_text "library (\\1_$corner)"]
    write_file $output_dir/${sram_master}_$corner.lib [string trimright $corner_text \n]\n
}

puts "sram_views: $inserted input pins annotated, $replaced pin limits set to 0.15 ns"

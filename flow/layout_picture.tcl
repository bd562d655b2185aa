# ---------------------------------------------------------------------------
# layout_picture.tcl  PNG of a DEF for the documents
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef [file dirname $::env(LAYOUT_DEF)]/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(LAYOUT_DEF)

# One micron a pixel, so that every standard cell is drawn. The make rule
# scales the picture down for the documents.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Supply straps and filler cells would cover the logic and the wiring.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 1.0 $::env(LAYOUT_IMAGE)
exit

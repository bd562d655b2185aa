# ---------------------------------------------------------------------------
# pdn.tcl  Power grid of brx
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# met1 rails, met4 straps north-south and met5 straps east-west across the
# whole core. The met5 straps end on the core edges, where the supplies enter.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# The SRAMs carry met4 signal pins on their north and south faces, so the
# core's met4 straps stop 12 um short of those faces. Each SRAM's ring of met4
# bars is joined to the met5 straps that cross it.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 12.0 2.0 12.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

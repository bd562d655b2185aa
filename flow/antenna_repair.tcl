# ---------------------------------------------------------------------------
# antenna_repair.tcl  Antenna diodes on the global routes
# ---------------------------------------------------------------------------

# A ratio margin of 30% keeps the nets that detailed routing lengthens
# within the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

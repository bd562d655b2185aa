# ---------------------------------------------------------------------------
# flow_constraints.tcl  Scan enable left free for layout
# ---------------------------------------------------------------------------

# The layout flow times and repairs the scan paths together with the
# functional ones, so scan_en stays free in the constraints that it writes for
# its later stages. scan_mode is static in every mode and stays held at 0.
# The mode constraints hold both for sign-off.
unset_case_analysis [get_ports scan_en]

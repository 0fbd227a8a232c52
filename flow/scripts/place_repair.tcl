# =============================================================================
# place_repair.tcl
# Setup repair on the legal placement
# =============================================================================

# Hold waits for the clock tree, because with ideal clocks it would only add
# buffers that the tree makes useless.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Placed timing ----------------------------------------------------------

estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -format end -group_path_count 20

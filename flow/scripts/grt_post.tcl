# =============================================================================
# grt_post.tcl
# Slew and setup repair on global-route parasitics
# =============================================================================

# Setup is repaired on global-route parasitics and the block routed again,
# because placement estimates do not see the macros that nets between bank
# channels cross or go round. One path read +26.3 ps on placement estimates
# and -205.9 ps here (run 19, variant h).
utl::info FLW 770 [format "Before setup repair on global routes: setup %s ps, %d endpoints" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::endpoint_violation_count max]]

# Slew and capacitance are repaired first, because the setup repair alone
# left 172 slew violations and this repair left none (run 20, trials b and
# c2). Hold chains are not added here, since one buffer at a time under the
# incremental global router did not finish a round in ten minutes (trial c).
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
# The changed nets get a second full global route, because the incremental
# mode stopped on an edge usage that wrapped below zero (GRT-0228 in run 20,
# GRT-0229 in run 21) and once left a GCell over capacity.
global_route -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt

estimate_parasitics -global_routing
utl::info FLW 771 [format "After setup repair on global routes: setup %s ps TNS %s ps, %d endpoints; hold %s ps, %d endpoints" \
  [sta::format_time [sta::worst_slack_cmd max] 1] \
  [sta::format_time [sta::total_negative_slack_cmd max] 1] \
  [sta::endpoint_violation_count max] \
  [sta::format_time [sta::worst_slack_cmd min] 1] \
  [sta::endpoint_violation_count min]]
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

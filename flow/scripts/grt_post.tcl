# =============================================================================
# grt_post.tcl
# Slew and setup repair on global-route parasitics
# =============================================================================

# Placement estimates do not see the macros. Nets between the channels of a
# bank row go over or round the SRAMs, and on variant h of run 19 a path
# that read +26.3 ps on placement estimates read -205.9 ps on global-route
# parasitics, its two nets in the south row carrying three times their
# estimated load (run 20 record). Setup is repaired here on the routed
# estimate, and the block is then routed again.
utl::info FLW 770 [format "Before setup repair on global routes: setup %s ps, %d endpoints" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::endpoint_violation_count max]]

# Slew and capacitance are repaired first: the setup repair alone left 172
# slew violations, and this one put 225 buffers on 114 nets and left none,
# at 1 ps more of setup and 5 minutes more (run 20, trials b and c2).
# Delay chains for hold are not added here: one buffer at a time under the
# incremental global router did not finish one round in ten minutes
# (trial c).
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
# The changed nets are routed by a second full global route. The router's
# incremental mode stopped on an edge usage that wrapped below zero, twice
# in run 20 (GRT-0228) and once on run 21's second floorplan (GRT-0229),
# and once it left a GCell over capacity that a full route would clear.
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

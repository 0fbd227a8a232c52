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
# c2).
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Hold chains follow on the global routes, before the second global route,
# on endpoints that the setup repair left under a small margin. At the tree
# stage's 10 ps the pass added 1,039 buffers, and the second global route
# then read setup 21 ps worse instead of 8 (run 32, first start).
source $::env(AARE_SCRIPTS)/hold_chains.tcl
source $::env(AARE_SCRIPTS)/vt_swaps.tcl
utl::info FLW 772 [format "Before hold chains on global routes: hold %s ps, %d endpoints" \
  [sta::format_time [sta::worst_slack_cmd min] 1] [sta::endpoint_violation_count min]]
set added [aare_hold_chains grt_post_hold $::env(AARE_GRT_HOLD_MARGIN) 8]
utl::info FLW 773 "Hold chains on global routes: $added BUFx2"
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

# Vt swaps keep every footprint, so the second global route stays valid.
# The hold swaps leave room for the detailed route, which took 1.7 ps of
# hold from the global route in run 31, and for the ports, where sign-off
# read up to 2.4 ps less than the flow (run 28).
utl::info FLW 774 [format "Before Vt swaps on global routes: setup %s ps, hold %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp -verbose
set swapped [hold_vt_swaps {} $::env(AARE_GRT_SWAP_HOLD_MARGIN) $::env(AARE_GRT_VT_GUARD) 10]
incr swapped [hold_vt_swaps [all_inputs -no_clocks] $::env(AARE_GRT_SWAP_PORT_HOLD_MARGIN) \
  $::env(AARE_GRT_VT_GUARD) 10]
utl::info FLW 775 "Vt swaps for hold on global routes: $swapped"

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

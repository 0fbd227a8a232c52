# =============================================================================
# grt_pre.tcl
# Clock wire rule and hold repair for global routing
# =============================================================================

# ---- Clock net rule ---------------------------------------------------------

# Clock nets get double spacing on M4 to M7, because with the default rule a
# third of the tree's cells arrived over 30 ps later at global route than on
# the M5 estimate that built the tree (run 10 record). Double width broke
# the kit's width and wide-metal rules (run 18 record).

# M2 and M3 stay in the rule at default spacing. Double spacing there meets
# only the register pins, and a window routed without it left 139 violations
# after iteration 1 instead of 187 (run 20 record). A rule without the two
# layers crashed the global router's parasitics.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set rule [$block findNonDefaultRule clock_2s]
if {$rule eq "NULL"} {
  set rule [odb::dbTechNonDefaultRule_create $block clock_2s]
  foreach {name factor} {M2 1 M3 1 M4 2 M5 2 M6 2 M7 2} {
    set layer [$tech findLayer $name]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth   [$layer getWidth]
    $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
  }
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setNonDefaultRule $rule
  incr count
}
if {$count == 0} {
  utl::error FLW 760 "No clock net found for the clock_2s rule."
}
utl::info FLW 761 "clock_2s rule on $count clock nets"

# ---- Repair before routing --------------------------------------------------

# Slew, capacitance and hold are repaired here, before routing, because the
# stock repairs after global routing reroute every changed net and crawled
# (runs 11 to 13). The clock rule keeps the M5 clock wire model within about
# 12 ps of global route.
source $::env(AARE_SCRIPTS)/hold_chains.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Long wires are split at 100 um, because routed nets in the bank rows came
# out far longer than their estimates (run 14). At 50 um the split chained
# 6,410 buffers under the bank rows, and at 100 um setup at global route read
# -148.4 ps instead of -205.9 ps (run 20, variant b).
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20 -verbose
# Setup is repaired before the hold chains, which take only pins with 60 ps
# of setup slack, because the wire buffers lengthen fanout trees on setup
# paths (-5.6 to -70.7 ps on one tree in run 19).
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set added [aare_hold_chains grt_hold $::env(HOLD_SLACK_MARGIN) 8]
utl::info FLW 762 "Hold chains before global routing: $added BUFx2"
# The stage sets the legalization padding only after global routing, so it
# is set here for the legalization of the new buffers as well
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# ---- Layer adjustments ------------------------------------------------------

# With the platform's 25% on every layer, nets along the bank rows went
# round the banks on M2 and M3 (run 15). Dearer low layers send them over
# the banks on M5 and M6 (run 16).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

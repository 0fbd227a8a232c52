# =============================================================================
# grt_pre.tcl
# Clock wire rule and hold repair for global routing
# =============================================================================

# The tree is built and balanced on the M5 clock wire estimate. Routed with
# the default rule, a third of the tree's cells arrived over 30 ps later at
# global-route parasitics than at that estimate, and the packer's gated
# branches 157 ps later, which no hold repair recovers. With double width and
# spacing on M2 to M7, no tree cell moved by more than 12 ps (run 10 record).

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set rule [$block findNonDefaultRule clock_2w2s]
if {$rule eq "NULL"} {
  set rule [odb::dbTechNonDefaultRule_create $block clock_2w2s]
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth   [expr {2 * [$layer getWidth]}]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setNonDefaultRule $rule
  incr count
}
if {$count == 0} {
  utl::error FLW 760 "No clock net found for the clock_2w2s rule."
}
utl::info FLW 761 "clock_2w2s rule on $count clock nets"

# ---- Hold repair ------------------------------------------------------------

# At global route the resizer's hold repair stalled on a few scan inputs and
# went on adding buffers without gain for over an hour (runs 10 and 11).
# Setup is repaired as before, and hold by delay chains at the failing pins.
source $::env(AARE_SCRIPTS)/hold_chains.tcl

if {[info procs ::aare_stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::aare_stock_repair_timing
}
proc ::repair_timing_helper {args} {
  ::aare_stock_repair_timing -setup {*}$args
  set added [aare_hold_chains grt_hold $::env(HOLD_SLACK_MARGIN) 8]
  utl::info FLW 762 "Hold chains at global route: $added BUFx2"
}

# =============================================================================
# grt_pre.tcl
# Double width and spacing on every clock net before global routing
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

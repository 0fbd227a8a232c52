# =============================================================================
# scan_stitch.tcl
# Stitch the scan flops into balanced chains by location
# =============================================================================

# SDFH has only QN, so every stage inverts the shifted data. The chain order
# follows horizontal bands, west to east and back, and the snake is cut into
# chains whose lengths differ by one flop at most.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(AARE_SCAN_CHAINS)
set band   [expr {round(10.0 * $micron)}]

# ---- Flops in snake order ---------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 731 "Flop [$inst getName] is stitched already."
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
if {[llength $flops] < $chains} { utl::error FLW 732 "Only [llength $flops] scan flops for $chains chains." }
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

# ---- Chains -----------------------------------------------------------------

# The reset synchronizer's first stage must not end a chain, since its D pin
# comes straight from rst_n.
set reset_net [[$block findBTerm rst_n] getNet]

proc qn_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { utl::error FLW 733 "Flop [$inst getName] drives no net." }
  return $net
}

# A net left without loads goes with its driver, back to the tie cell.
proc remove_tie {net what} {
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]] && ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 735 "$what was driven by [$driver getName], not a tie cell."
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_tie $input $what }
}

set total [llength $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  if {[[[lindex $members end] findITerm D] getNet] eq $reset_net} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 734 "No scan ports for chain $chain." }

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  [[lindex $members 0] findITerm SI] connect $in_net
  for {set stage 1} {$stage < $length} {incr stage} {
    [[lindex $members $stage] findITerm SI] connect [qn_net [lindex $members [expr {$stage - 1}]]]
  }

  # The RTL ties scan_out low through a buffer from synthesis. Both go.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [qn_net [lindex $members end]]
  if {$old_net ne "NULL"} { remove_tie $old_net "scan_out\[$chain\]" }
  utl::info FLW 736 "Chain $chain: $length flops, [[lindex $members 0] getName] to [[lindex $members end] getName]."
}

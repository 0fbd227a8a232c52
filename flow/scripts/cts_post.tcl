# =============================================================================
# cts_post.tcl
# Clock gate and SRAM taps, port budgets, timing repair
# =============================================================================

# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
global aare_sram_clocks aare_micron aare_tap_buffers

set block       [ord::get_db_block]
set aare_micron [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# ---- Clock sinks ------------------------------------------------------------

# Registers below a net
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} { lappend sinks [sta_pin $iterm] }
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / max(1, [llength $pins])}]
}

# Slow late and fast early arrivals
proc arrivals {pins} {
  set late  0.0
  set early 0.0
  foreach pin $pins {
    set late  [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [expr {max(1, [llength $pins])}]
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc driver_arrivals {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [arrivals [sta_pin $iterm]] }
  }
  return {0.0 0.0}
}

# A miss at the fast corner counts as much as one at the slow corner, scaled
# by the ratio of the goals. Wire delay does not scale with the corner, so a
# tap with a long wire that meets its goal at the slow corner can still
# arrive late at the fast one, where hold is checked.
proc balance_error {arrival goal} {
  lassign $arrival late early
  lassign $goal goal_late goal_early
  return [expr {abs($late - $goal_late) + $goal_late / $goal_early * abs($early - $goal_early)}]
}

# ---- Tree nets --------------------------------------------------------------

# Every net of the ungated tree, with the arrivals at its driver and the
# places of its pins. Gated branches are no tap, because a tap is clocked in
# every cycle. Tap buffers and what they drive are left out, since they are
# the cells that move.
proc tree_nets {root} {
  global aare_tap_buffers
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set arrival {0.0 0.0}
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [arrivals [sta_pin $iterm]]
        lappend points [pin_point $iterm]
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $aare_tap_buffers [$inst getName]]} continue
      lappend points [pin_point $iterm]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    lappend found [list $net $arrival $points]
  }
  return $found
}

# ---- Tap buffers ------------------------------------------------------------

# Clock gates and SRAMs hang on the tree through a buffer of their own, so
# that the tree net they tap sees one small input however far they sit.
proc tap_buffer {inst pin master} {
  global aare_tap_buffers
  set block  [ord::get_db_block]
  set name   [regsub -all {[\\\[\]]} "[$inst getName]_clock" {_}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  move_input [$inst findITerm $pin] $net
  $buffer setPlacementStatus PLACED
  dict set aare_tap_buffers $name 1
  return $buffer
}

proc move_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# The tap is the tree net whose arrivals, plus the delays below the buffer,
# come nearest the goal. Each um between the buffer's load and the net's
# nearest pin counts as the given weight in ps.
proc nearest_tap {taps point goal delay weight} {
  global aare_micron
  lassign $point x y
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival points
    set distance 1e9
    set nearest {}
    foreach candidate $points {
      lassign $candidate px py
      set length [expr {abs($px - $x) + abs($py - $y)}]
      if {$length < $distance} {
        set distance $length
        set nearest $candidate
      }
    }
    set distance [expr {$distance / double($aare_micron)}]
    set reach [lmap value $arrival step $delay { expr {$value + $step} }]
    set cost  [expr {[balance_error $reach $goal] + $weight * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $nearest]
    }
  }
  return $best
}

# The buffer stands at the tap's nearest pin, so the tree net gains no long
# wire and the buffer drives the way to its load.
proc hang {buffer tap} {
  lassign $tap net arrival nearest
  move_input [$buffer findITerm A] $net
  set master [$buffer getMaster]
  set core   [[ord::get_db_block] getCoreArea]
  lassign $nearest px py
  set bx [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set by [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $bx $by
}

# Each item holds a tap buffer, its load's place, the pins aimed at the
# goal, the delay from the tap to them and the weight of distance. A pass
# uses the delay last measured, since it depends on the tap's wire and load,
# and every buffer keeps the tap that came nearest its goal. A goal taken
# from other pins is measured again in every pass, because the taps load the
# tree above them.
proc settle_taps {root items passes {goal_pins {}}} {
  dict for {name item} $items { dict set items $name trials {} }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set taps [tree_nets $root]
    if {[llength $goal_pins]} {
      set goal [arrivals $goal_pins]
      dict for {name item} $items { dict set items $name goal $goal }
    }
    dict for {name item} $items {
      set tap [nearest_tap $taps [dict get $item point] [dict get $item goal] [dict get $item delay] [dict get $item weight]]
      hang [dict get $item buffer] $tap
      dict set items $name tap $tap
    }
    estimate_parasitics -placement

    if {[llength $goal_pins]} {
      set goal [arrivals $goal_pins]
      dict for {name item} $items { dict set items $name goal $goal }
    }
    dict for {name item} $items {
      set arrival [arrivals [dict get $item pins]]
      set trial   [list [balance_error $arrival [dict get $item goal]] [dict get $item tap]]
      dict set items $name trials [linsert [dict get $item trials] end $trial]
      dict set items $name delay [lmap value $arrival start [lindex [dict get $item tap] 1] { expr {$value - $start} }]
    }
  }
  dict for {name item} $items {
    set tap [lindex [lsort -real -index 0 [dict get $item trials]] 0 1]
    hang [dict get $item buffer] $tap
    dict set items $name tap $tap
  }
  estimate_parasitics -placement
  return $items
}

# ---- Clock root -------------------------------------------------------------

# A BUFx12f just inside the port drives the trunk, because the tree builder
# starts it at its centre, 130 um away, and the SDC's BUFx2 outside the
# block took 90 ps over that wire at the slow corner.
set port   [[$block findBTerm clk] getBBox]
set core   [$block getCoreArea]
set root_x [expr {min(max(([$port xMin] + [$port xMax]) / 2, [$core xMin] + 10 * $aare_micron), [$core xMax] - 10 * $aare_micron)}]
set root_y [expr {min(max(([$port yMin] + [$port yMax]) / 2, [$core yMin] + 10 * $aare_micron), [$core yMax] - 10 * $aare_micron)}]
set root [insert_buffer -net [[[$block findBTerm clk] getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list [expr {$root_x / double($aare_micron)}] [expr {$root_y / double($aare_micron)}]] -buffer_name clock_root]
[[[sta::sta_to_db_inst $root] findITerm Y] getNet] setSigType CLOCK
estimate_parasitics -placement

# ---- Clock gate taps --------------------------------------------------------

# The clock gates are plain sinks of the tree (-no_insertion_delay), so each
# gated group arrives 70 to 180 ps after the ungated registers at the slow
# corner. Each gate moves up to the tree net whose arrival, plus its tap
# buffer and branch, comes nearest the ungated registers' mean at both
# corners. The first pass assumes 25 ps for the buffer (15 ps fast).
set aare_tap_buffers {}
set clock_root [[$block findBTerm clk] getNet]
set ungated    [clock_sinks $clock_root]

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} continue
  set clock  [$inst findITerm CLK]
  set branch [lmap value [arrivals $sinks] start [driver_arrivals [$clock getNet]] buffer {25.0 15.0} {
    expr {$value - $start + $buffer}
  }]
  dict set gates [$inst getName] [dict create inst $inst point [pin_point $clock] pins $sinks \
    delay $branch weight 1.0]
}
dict for {name gate} $gates {
  dict set gates $name buffer [tap_buffer [dict get $gate inst] CLK BUFx4_ASAP7_75t_L]
}
global_connect
set gates [settle_taps $clock_root $gates 3 $ungated]

dict for {name gate} $gates {
  lassign [arrivals [dict get $gate pins]] late early
  utl::info FLW 762 [format "%-60s from %-26s group %6.1f ps slow, %6.1f ps fast" $name \
    [[lindex [dict get $gate tap] 0] getName] $late $early]
}

# ---- Unloaded tree cells ----------------------------------------------------

# A tree buffer whose loads have all moved to other taps, or that is left
# with only the tree builder's dummy loads, is removed with its net.
proc dummy_load {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return 0 }
  }
  return 1
}

set removed 0
set unloaded {none}
while {[llength $unloaded]} {
  set unloaded {}
  foreach tap [tree_nets $clock_root] {
    set net    [lindex $tap 0]
    set driver {}
    set loads  {}
    set live   0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads [$iterm getInst]
        if {![dummy_load $iterm]} { incr live }
      }
    }
    if {$driver ne {} && $live == 0} { lappend unloaded [list $net $driver $loads] }
  }
  foreach cell $unloaded {
    lassign $cell net driver loads
    foreach load $loads { odb::dbInst_destroy $load }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
estimate_parasitics -placement

# ---- Gated branch fallback --------------------------------------------------

# A gate whose group still arrives early from the latest tap near it gets a
# chain of BUFx2 ahead of it. The first chains assume 25 ps a buffer, a
# little more than the cell gives, and the second pass adds what is still
# missing at the measured rate.
proc delay_gate {gate count {input CLK}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set clock  [$gate findITerm $input]
  set net    [$clock getNet]
  set base   [regsub -all {[\\\[\]]} [$gate getName] {_}]
  lassign [$gate getLocation] x y
  $clock disconnect
  for {set index 0} {$index < $count} {incr index} {
    set number 0
    while {[$block findInst "${base}_delay$number"] ne "NULL"} { incr number }
    set buffer [odb::dbInst_create $block $master "${base}_delay$number"]
    set output [odb::dbNet_create $block "${base}_delay${number}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $clock connect $net
}

set balance_goal [mean_arrival $ungated]
set added 0
set delays {}
dict for {name gate} $gates {
  set before [mean_arrival [dict get $gate pins]]
  set count  [expr {int(($balance_goal - $before) / 25.0)}]
  if {$count > 0} {
    delay_gate [dict get $gate inst] $count
    incr added $count
    dict set delays $name [list $before $count]
  }
}
global_connect
estimate_parasitics -placement

dict for {name delay} $delays {
  lassign $delay before count
  set after [mean_arrival [dict get $gates $name pins]]
  set step  [expr {max(5.0, ($after - $before) / $count)}]
  set more  [expr {int(round(($balance_goal - $after) / $step))}]
  if {$more > 0} {
    delay_gate [dict get $gates $name inst] $more
    incr added $more
  }
}
global_connect
estimate_parasitics -placement

set means [lsort -real [lmap gate [dict values $gates] { mean_arrival [dict get $gate pins] }]]
utl::info FLW 759 [format "Gated branches: %d tree cells removed, %d gates delayed by %d buffers, group means %.1f to %.1f ps against %.1f ps." \
  $removed [dict size $delays] $added [lindex $means 0] [lindex $means end] $balance_goal]

# ---- Long leaves ------------------------------------------------------------

# A leaf whose registers see more than 45 ps of slew is split across its
# longer side, and a copy of its buffer on the same input drives the far
# half. Gated groups spread over 100 um reached 79 ps at the slow corner,
# against the specification's 60 ps at the typical corner.
proc split_leaf {driver} {
  set block  [ord::get_db_block]
  set output [[$driver findITerm Y] getNet]
  set sinks  {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2} { return 0 }
  set box [$output getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set order [lsort -real -index 1 [lmap iterm $sinks { list $iterm [lindex [pin_point $iterm] $axis] }]]
  set half [expr {[llength $order] / 2}]
  lassign [$driver getLocation] x y
  set here [expr {$axis == 0 ? $x : $y}]
  set low  [lrange $order 0 [expr {$half - 1}]]
  set high [lrange $order $half end]
  set far  [expr {abs([lindex $low 0 1] - $here) > abs([lindex $high end 1] - $here) ? $low : $high}]

  set number 0
  while {[$block findInst "[$driver getName]_split$number"] ne "NULL"} { incr number }
  set name  [$driver getName]_split$number
  set copy  [odb::dbInst_create $block [$driver getMaster] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach entry $far { move_input [lindex $entry 0] $net }
  $copy setPlacementStatus PLACED

  # Buffers at their half's centre
  foreach buffer [list $copy $driver] half [list $far [expr {$far eq $low ? $high : $low}]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $half {
      lassign [pin_point [lindex $entry 0]] px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    $buffer setLocation [expr {int($sum_x / [llength $half])}] [expr {int($sum_y / [llength $half])}]
  }
  return 1
}

# A half can still be too long, so the split runs up to three rounds.
set split 0
for {set round 0} {$round < 3} {incr round} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock]} continue
    set net  [[$iterm getNet] getName]
    set slew [get_property $pin slew_max]
    if {![dict exists $slews $net] || [dict get $slews $net] < $slew} { dict set slews $net $slew }
  }
  set before $split
  dict for {name slew} $slews {
    if {$slew <= 45.0} continue
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        incr split [split_leaf [$iterm getInst]]
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  if {$split == $before} break
}
utl::info FLW 763 "$split long leaves split."

# ---- Leaf balance -----------------------------------------------------------

# Leaves of either kind can still come early, among them those of the host
# and security port registers, which must sit at the mean arrival. Every
# cell that clocks registers directly, and whose registers arrive more than
# 15 ps before the mean of all registers, gets a chain of BUFx2 as well.
proc clock_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set name  [[$inst getMaster] getName]
    if {[string match ICG* $name] || [[$inst getMaster] isBlock]} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { dict lappend leaves [[$driver getInst] getName] $pin }
    }
  }

  # A cell that also drives further tree cells is no leaf, because a chain
  # ahead of it would delay its whole branch.
  dict for {name pins} $leaves {
    set output {}
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    foreach iterm [$output getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
        dict unset leaves $name
        break
      }
    }
  }
  return $leaves
}

proc leaf_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return [[$iterm getMTerm] getName] }
  }
  return {}
}

set leaves [clock_leaves]
set leaf_goal [mean_arrival [concat {*}[dict values $leaves]]]
set raised {}
dict for {name sinks} $leaves {
  set before [mean_arrival $sinks]
  set count [expr {int(($leaf_goal - $before) / 25.0)}]
  set inst [$block findInst $name]
  if {$before < $leaf_goal - 15.0 && $count > 0 && [leaf_input $inst] ne {}} {
    delay_gate $inst $count [leaf_input $inst]
    dict set raised $name [list $before $count]
  }
}
global_connect
estimate_parasitics -placement

set leaf_added 0
dict for {name raise} $raised {
  lassign $raise before count
  set inst  [$block findInst $name]
  set after [mean_arrival [dict get $leaves $name]]
  set step  [expr {max(5.0, ($after - $before) / $count)}]
  set more  [expr {int(round(($leaf_goal - $after) / $step))}]
  if {$more > 0} { delay_gate $inst $more [leaf_input $inst] }
  incr leaf_added [expr {$count + max(0, $more)}]
}
global_connect
estimate_parasitics -placement

set means [lsort -real [lmap sinks [dict values $leaves] { mean_arrival $sinks }]]
utl::info FLW 760 [format "Leaves: %d of %d raised with %d delay buffers, leaf means %.1f to %.1f ps against %.1f ps." \
  [dict size $raised] [dict size $leaves] $leaf_added [lindex $means 0] [lindex $means end] $leaf_goal]

# ---- SRAM neighbours --------------------------------------------------------

# Clock pins of SRAM neighbours
proc clock_pin_of {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} { return {} }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return {} }
  return [sta_pin $clock]
}

proc sram_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" && [$iterm isInputSignal]} { lappend pins [sta_pin $iterm] }
    if {$direction eq "out" && [$iterm isOutputSignal]} { lappend pins [sta_pin $iterm] }
  }
  return $pins
}

proc neighbour_arrivals {inst} {
  set clocks {}
  foreach start [get_fanin -to [sram_pins $inst in] -startpoints_only -flat] {
    if {[string first / [get_full_name $start]] < 0} continue
    lappend clocks {*}[clock_pin_of $start]
  }
  foreach end [get_fanout -from [sram_pins $inst out] -endpoints_only -flat] {
    if {[string first / [get_full_name $end]] < 0} continue
    lappend clocks {*}[clock_pin_of $end]
  }
  if {![llength $clocks]} { utl::error FLW 756 "SRAM [$inst getName] has no register neighbours." }
  return [arrivals $clocks]
}

# ---- SRAM clock taps --------------------------------------------------------

proc sram_driver {inst} {
  global aare_micron
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set name   [regsub -all {[\\\[\]]} "[$inst getName]_driver" {_}]
  set driver [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$inst findITerm clk] connect $net

  # Beside the pin edge's halo
  set box [$inst getBBox]
  lassign [pin_point [$inst findITerm clk]] x y
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - [$master getWidth] - 2 * $aare_micron}]
  } else {
    set x [expr {[$box xMax] + 2 * $aare_micron}]
  }
  $driver setLocation $x [expr {$y - [$master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  return $driver
}

# The SRAM clock pin is 25 fF, as much as 40 flops. A BUFx12 beside it takes
# that load off the tap wire, so that the wire's delay scales with the
# corner like the registers' branches. Each SRAM aims at its neighbours'
# mean arrival, assuming 45 ps for both buffers (27 ps fast) in the first
# pass. Distance counts a quarter as much as for a clock gate, since the
# north banks reach an early goal only from a net 40 to 60 um away, and the
# BUFx12 drives that wire well.
utl::info FLW 755 "[llength [tree_nets $clock_root]] nets in the ungated clock tree."

set srams {}
dict for {name root} $aare_sram_clocks {
  set inst [$block findInst $name]
  set driver [sram_driver $inst]
  dict set srams $name [dict create inst $inst point [pin_point [$driver findITerm A]] \
    goal [neighbour_arrivals $inst] delay {45.0 27.0} weight 0.25 buffer [tap_buffer $driver A BUFx4_ASAP7_75t_L]]
  dict set srams $name pins [sta_pin [$inst findITerm clk]]
}
global_connect
set srams [settle_taps $clock_root $srams 1]

# An SRAM with under 20 ps of input hold at the fast corner aims up to 50 ps
# earlier, as far as its input setup slack allows with 30 ps to spare
dict for {name sram} $srams {
  set inst  [dict get $sram inst]
  lassign [dict get $sram goal] goal_late goal_early
  set hold  1e9
  set setup 1e9
  foreach pin [sram_pins $inst in] {
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  if {$hold < 20.0} {
    set early [expr {max(0.0, min(50.0, $setup - 30.0 + $goal_late - [mean_arrival [dict get $sram pins]]))}]
    dict set srams $name goal [list [expr {$goal_late - $early}] [expr {$goal_early * (1.0 - $early / $goal_late)}]]
  }
}
set srams [settle_taps $clock_root $srams 3]

# ---- SRAM groups ------------------------------------------------------------

# SRAMs that launch into each other share one tap buffer, so that the paths
# among them share the clock down to that buffer. In run 22 the link banks
# hung on three branches of the tree, and the worst setup path at global
# route, from link bank 0 into link bank 3, parted from its capture clock at
# the tree's first buffer with 15 ps of reconvergence credit. The shared
# buffer is a BUFx8, because it drives a wire across the group to every SRAM
# driver.
set reach {}
dict for {name sram} $srams {
  set targets {}
  foreach end [get_fanout -from [sram_pins [dict get $sram inst] out] -endpoints_only -flat] {
    if {[string first / [get_full_name $end]] < 0} continue
    set other [[[sta::sta_to_db_pin $end] getInst] getName]
    if {$other ne $name && [dict exists $srams $other]} { dict set targets $other 1 }
  }
  dict set reach $name [dict keys $targets]
}

set groups {}
dict for {name targets} $reach {
  foreach other $targets {
    if {$name ni [dict get $reach $other]} continue
    set merged [list $name $other]
    set rest   {}
    foreach group $groups {
      if {$name in $group || $other in $group} { lappend merged {*}$group } else { lappend rest $group }
    }
    set groups [linsert $rest end [lsort -unique $merged]]
  }
}

set taps {}
dict for {name sram} $srams { dict set taps $name [dict merge $sram [dict create members [list $name]]] }
set shared {}
foreach group $groups {
  set first  [dict get $srams [lindex $group 0]]
  set buffer [dict get $first buffer]
  set net    [[$buffer findITerm Y] getNet]
  set sum_x  0.0
  set sum_y  0.0
  set late   0.0
  set early  0.0
  foreach name $group {
    set sram [dict get $srams $name]
    set own  [dict get $sram buffer]
    if {$own ne $buffer} {
      set own_net [[$own findITerm Y] getNet]
      foreach iterm [$own_net getITerms] {
        if {[$iterm isInputSignal]} { move_input $iterm $net }
      }
      dict unset aare_tap_buffers [$own getName]
      odb::dbInst_destroy $own
      odb::dbNet_destroy $own_net
      dict set srams $name buffer $buffer
    }
    lassign [dict get $sram point] x y
    lassign [dict get $sram goal] goal_late goal_early
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set late  [expr {$late + $goal_late}]
    set early [expr {$early + $goal_early}]
    dict unset taps $name
  }
  $buffer swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set count [llength $group]
  set key   "[lindex $group 0] and [expr {$count - 1}] more"
  dict set shared $key [dict create members $group buffer $buffer weight 0.25 delay [dict get $first delay] \
    point [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] \
    goal [list [expr {$late / $count}] [expr {$early / $count}]] \
    pins [lmap name $group { dict get $srams $name pins }]]
  utl::info FLW 764 "[$buffer getName] clocks $count SRAMs that launch into each other: $group"
}
if {[dict size $shared]} {
  set taps [dict merge $taps [settle_taps $clock_root $shared 3]]
}

# ---- SRAM useful skew -------------------------------------------------------

# An SRAM, or a group, whose outputs have less setup slack than its inputs
# is clocked earlier by half the difference, so that both sides end with
# the same slack. At global route in run 22 the link banks launched 208 of
# the 278 setup misses, though their clocks came 5 to 11 ps before the
# registers that captured them. The move keeps 20 ps of output hold at
# either corner, and one under 5 ps is left alone. Two rounds, each with
# the slack after the last.
proc worst_slack {pins property} {
  set worst 1e9
  foreach pin $pins { set worst [expr {min($worst, [get_property $pin $property])}] }
  return $worst
}

for {set round 0} {$round < 2} {incr round} {
  set moved {}
  dict for {name item} $taps {
    set outputs {}
    set inputs  {}
    foreach member [dict get $item members] {
      lappend outputs {*}[sram_pins [dict get $srams $member inst] out]
      lappend inputs  {*}[sram_pins [dict get $srams $member inst] in]
    }
    set launch  [worst_slack $outputs slack_max]
    set capture [worst_slack $inputs slack_max]
    set advance [expr {min(($capture - $launch) / 2.0, [worst_slack $outputs slack_min] - 20.0)}]
    if {$advance < 5.0} continue
    lassign [arrivals [dict get $item pins]] late early
    dict set item goal [list [expr {$late - $advance}] [expr {$early * (1.0 - $advance / $late)}]]
    dict set moved $name $item
    utl::info FLW 758 [format "%-48s round %d: launch %6.1f ps, capture %6.1f ps, clock %6.1f ps earlier" \
      $name $round $launch $capture $advance]
  }
  if {![dict size $moved]} break
  set taps [dict merge $taps [settle_taps $clock_root $moved 3]]
}

dict for {name item} $taps {
  foreach member [dict get $item members] {
    dict set srams $member tap  [dict get $item tap]
    dict set srams $member goal [dict get $item goal]
  }
}

dict for {name sram} $srams {
  set clock [dict get $sram pins]
  utl::info FLW 754 [format "%-48s from %-26s goal %6.1f and %6.1f ps, clock %6.1f ps slow, %6.1f ps fast" \
    $name [[lindex [dict get $sram tap] 0] getName] {*}[dict get $sram goal] {*}[arrivals $clock]]
}

# ---- Port budgets on the built tree -----------------------------------------

# The SDC measures the mean arrival once the tree exists, and the port delays
# take a reference pin from then on. It is read at the global level, as
# sign-off reads it.
set ::clock_tree_built 1
uplevel #0 [list source $::env(AARE_SDC_FILE)]
estimate_parasitics -placement

# ---- Timing repair ----------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

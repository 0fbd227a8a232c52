# =============================================================================
# cts_post.tcl
# SRAM clock taps, port budgets on the tree, timing repair
# =============================================================================

# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
global aare_sram_clocks aare_taps aare_micron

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

# ---- Gated branch balance ---------------------------------------------------

# The tree builder balances the clock gates' branches only roughly. On this
# block the mean arrivals of the gated groups spread from 398 to 527 ps at
# the slow corner, and hold repair between early and late groups took 11,000
# buffers. A chain of BUFx2 ahead of each early gate brings its registers up
# to the mean arrival of the ungated registers.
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

# The branch below a gate stops at the next gate, so the root's own branch
# holds just the ungated registers.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks]} { dict set gates [$inst getName] [list $inst $sinks] }
}
set ungated [clock_sinks [[$block findBTerm clk] getNet]]
set balance_goal [mean_arrival $ungated]

# The first chains assume 25 ps a buffer, a little more than the cell gives,
# and the second pass adds what is still missing at the measured rate.
set added 0
set delays {}
dict for {name gate} $gates {
  lassign $gate inst sinks
  set before [mean_arrival $sinks]
  set count [expr {int(($balance_goal - $before) / 25.0)}]
  if {$count > 0} {
    delay_gate $inst $count
    incr added $count
    dict set delays $name [list $before $count]
  }
}
global_connect
estimate_parasitics -placement

dict for {name delay} $delays {
  lassign $delay before count
  lassign [dict get $gates $name] inst sinks
  set after [mean_arrival $sinks]
  set step  [expr {max(5.0, ($after - $before) / $count)}]
  set more  [expr {int(round(($balance_goal - $after) / $step))}]
  if {$more > 0} {
    delay_gate $inst $more
    incr added $more
  }
}
global_connect
estimate_parasitics -placement

set means [lsort -real [dict values [dict map {name gate} $gates { mean_arrival [lindex $gate 1] }]]]
utl::info FLW 759 [format "Gated branches: %d delay buffers added, group means %.1f to %.1f ps against %.1f ps." \
  $added [lindex $means 0] [lindex $means end] $balance_goal]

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

  # A cell that also drives further tree cells is no leaf: a chain ahead of
  # it would delay its whole branch.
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

# ---- Tree nets --------------------------------------------------------------

# Every net of the ungated tree, with the late arrival at its driver (slow
# corner) and the places of its pins. Gated branches are no tap, because an
# SRAM is clocked in every cycle.
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set arrival 0.0
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [pin_point $iterm]
      if {[$iterm isOutputSignal]} {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    lappend found [list $net $arrival $points]
  }
  return $found
}

set clock_root [[$block findBTerm clk] getNet]
set aare_taps [tree_nets $clock_root]
utl::info FLW 755 "[llength $aare_taps] nets in the ungated clock tree."

# ---- SRAM neighbours --------------------------------------------------------

# The registers that launch into an SRAM's inputs and capture from its
# outputs, by their clock pins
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

proc neighbour_latency {inst} {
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
  set total 0.0
  foreach clock $clocks { set total [expr {$total + [get_property $clock arrival_max_rise]}] }
  return [expr {$total / [llength $clocks]}]
}

# ---- SRAM clock buffers -----------------------------------------------------

# The SRAM clock pin is 25 fF, as much as 40 flops. Each SRAM gets a BUFx12 of
# its own, so that the tree net it taps sees one small input.
proc sram_buffer {inst} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set name   [regsub -all {[\\\[\]]} "[$inst getName]_clock" {_}]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ---- Tap choice -------------------------------------------------------------

# The tap is the tree net whose arrival, plus the delay through the SRAM's
# own buffer, is nearest the goal. Each um between the SRAM's clock pin and
# the net's nearest pin counts as 1 ps. The buffer stands at that pin of the
# net, so the tree net gains no long wire and the buffer drives the way to
# the SRAM.
proc hang_sram {inst buffer goal delay} {
  global aare_taps aare_micron
  set input [$buffer findITerm A]
  lassign [pin_point [$inst findITerm clk]] x y
  set best {}
  set best_cost 1e9
  foreach tap $aare_taps {
    lassign $tap net arrival points
    set distance 1e9
    set nearest {}
    foreach point $points {
      lassign $point px py
      set length [expr {abs($px - $x) + abs($py - $y)}]
      if {$length < $distance} {
        set distance $length
        set nearest $point
      }
    }
    set distance [expr {$distance / double($aare_micron)}]
    set cost [expr {abs($arrival + $delay - $goal) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance $nearest]
    }
  }
  lassign $best net arrival distance nearest
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net

  set master [$buffer getMaster]
  set core   [[ord::get_db_block] getCoreArea]
  lassign $nearest px py
  set bx [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set by [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $bx $by
  return [list $arrival $distance]
}

# ---- SRAM clock taps --------------------------------------------------------

# Each SRAM aims at the mean arrival of its neighbours. One whose input hold
# at the fast corner falls short of 20 ps aims up to 50 ps earlier, as far as
# its input setup slack allows with 30 ps to spare. The buffer's delay
# depends on the wire to its tap, so the choice is made three times, each with
# the delay last measured, and the tap that came nearest the goal is kept.
proc sram_arrival {inst} {
  return [get_property [sta_pin [$inst findITerm clk]] arrival_max_rise]
}

proc tap_net {buffer} {
  return [[$buffer findITerm A] getNet]
}

set srams {}
dict for {name root} $aare_sram_clocks {
  set inst   [$block findInst $name]
  set buffer [sram_buffer $inst]
  set goal   [neighbour_latency $inst]
  set tap    [hang_sram $inst $buffer $goal 30.0]
  dict set srams $name [dict create inst $inst buffer $buffer goal $goal tap [lindex $tap 0] trials {}]
}
global_connect
estimate_parasitics -placement

dict for {name sram} $srams {
  set inst  [dict get $sram inst]
  set goal  [dict get $sram goal]
  set hold  1e9
  set setup 1e9
  foreach pin [sram_pins $inst in] {
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  if {$hold < 20.0} {
    set early [expr {max(0.0, min(50.0, $setup - 30.0 + $goal - [sram_arrival $inst]))}]
    dict set srams $name goal [expr {$goal - $early}]
  }
}

for {set pass 0} {$pass < 3} {incr pass} {
  if {$pass > 0} {
    dict for {name sram} $srams {
      set delay [expr {[sram_arrival [dict get $sram inst]] - [dict get $sram tap]}]
      set tap [hang_sram [dict get $sram inst] [dict get $sram buffer] [dict get $sram goal] $delay]
      dict set srams $name tap [lindex $tap 0]
    }
    estimate_parasitics -placement
  }
  dict for {name sram} $srams {
    set error [expr {abs([sram_arrival [dict get $sram inst]] - [dict get $sram goal])}]
    set trial [list $error [tap_net [dict get $sram buffer]]]
    dict set srams $name trials [linsert [dict get $sram trials] end $trial]
  }
}

dict for {name sram} $srams {
  set net   [lindex [lsort -real -index 0 [dict get $sram trials]] 0 1]
  set input [[dict get $sram buffer] findITerm A]
  $input disconnect
  $input connect $net
}
estimate_parasitics -placement

dict for {name sram} $srams {
  set clock [sta_pin [[dict get $sram inst] findITerm clk]]
  utl::info FLW 754 [format "%-48s from %-26s goal %6.1f ps, clock %6.1f ps slow, %6.1f ps fast" \
    $name [[tap_net [dict get $sram buffer]] getName] [dict get $sram goal] \
    [get_property $clock arrival_max_rise] [get_property $clock arrival_min_rise]]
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

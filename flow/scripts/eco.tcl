# =============================================================================
# eco.tcl
# Setup and hold repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AARE_SCRIPTS)/eco_hold.tcl

# ---- Procedures -------------------------------------------------------------

proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_eco_timing {stage} {
  utl::info FLW 802 [format "%-6s setup WNS %7s ps  TNS %9s ps  %4d endpoints" $stage \
    [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::endpoint_violation_count max]]
  utl::info FLW 803 [format "%-6s hold  WNS %7s ps  TNS %9s ps  %4d endpoints" $stage \
    [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    [sta::endpoint_violation_count min]]
}

# Width, height and pin shapes. A Vt swap keeps all three, so the cell can
# stay where it is.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set footprints $name [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  }
  return [dict get $footprints $name]
}

proc cell_state {inst} {
  return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# Nets named in router messages
proc nets_in_messages {file id} {
  set block [ord::get_db_block]
  set nets  {}
  set log   [open $file]
  foreach line [split [read $log] "\n"] {
    if {[string first $id $line] < 0} continue
    foreach word [regexp -all -inline {[^\s'",(){}]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set slash [string last / $word]
        if {$slash < 1} continue
        set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $log
  return $nets
}

proc count_violations {file} {
  set report [open $file]
  set count [regexp -all -line {violation type} [read $report]]
  close $report
  return $count
}

# Cells added, resized or moved since the snapshot
proc changed_cells {} {
  global cells_before
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    lappend changed $inst
  }
  return $changed
}

# Register clock pins on nets that also drive two or more tree cells
proc trunk_sinks {} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set tree      {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set leaf   ""
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT"} continue
        set driven [$output getNet]
        if {$driven ne "NULL" && [$driven getSigType] eq "CLOCK"} {
          set leaf $driven
        }
      }
      if {$leaf ne ""} {
        lappend tree [list $inst $leaf]
      } elseif {[$master getType] eq "CORE" && [$master isSequential]} {
        lappend registers $iterm
      }
    }
    if {[llength $tree] < 2} continue
    foreach iterm $registers {
      lappend sinks [list $iterm $tree]
    }
  }
  return $sinks
}

# Each goes to the net of the nearest tree cell on its trunk
proc move_trunk_sinks {} {
  global moved_sinks
  set moved_sinks {}
  foreach sink [trunk_sinks] {
    lassign $sink iterm tree
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    foreach cell $tree {
      lassign $cell buffer leaf
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    lassign $best distance leaf
    set trunk [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf
    lappend moved_sinks $inst
    utl::info FLW 817 [format "Clock pin of %s moved from %s to %s, %.1f um away" \
      [$inst getName] [$trunk getName] [$leaf getName] [ord::dbu_to_microns $distance]]
  }
  return [llength $moved_sinks]
}

proc route_held {command} {
  eco_hold_nets [concat [changed_cells] $::moved_sinks] [ord::microns_to_dbu $::env(AARE_ECO_ROUTE_MARGIN)]
  set failed [catch {uplevel #0 $command} message]
  eco_release_nets
  if {$failed} {
    error $message
  }
}

# The router can stop on a pin without access point (DRT-1231) of a net
# that the ECO did not touch. That net's wire is removed and the router
# runs once more.
proc route_and_check {} {
  global route_args reports
  set drc_report $reports/5_route_eco_drc.rpt
  set route_log  $reports/5_route_eco_drt.log
  set command    [list tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1 {*}$route_args]]
  file delete $drc_report

  if {[catch {route_held $command} message]} {
    if {$message ne "DRT-1231"} {
      error $message
    }
    set nets [nets_in_messages $route_log DRT-1231]
    if {![dict size $nets]} {
      utl::error FLW 807 "DRT-1231 names no net of the design, see $route_log."
    }
    dict for {name net} $nets {
      destroy_wire $net
    }
    utl::warn FLW 808 "DRT-1231 on [dict size $nets] nets, routed again without their wires: [dict keys $nets]"
    route_held [list detailed_route -output_drc $drc_report -verbose 1 {*}$route_args]
  }

  if {![file exists $drc_report]} {
    utl::error FLW 809 "The detailed router wrote no report to $drc_report."
  }
  # A failed ECO still leaves its database for a look at the violations
  set violations [count_violations $drc_report]
  if {$violations > $::violations_before} {
    write_db $::env(RESULTS_DIR)/5_route_eco_failed.odb
    utl::error FLW 810 "$violations routing violations after the ECO, $::violations_before before, see $drc_report."
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 811 "Unrouted nets after the ECO."
  }
}

# Endpoints of paths from the input ports that still fail hold by the
# margin, and have room for setup, get one BUFx2 ahead of them in each
# round. Endpoints that are ports take none.
proc port_hold_chains {margin rounds} {
  set cell  [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set ports [all_inputs -no_clocks]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -from $ports -path_delay min -slack_max $margin \
                 -group_path_count 5000 -endpoint_path_count 1]
    set names [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]

    set count 0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin slack_max] < 60} continue
      incr added
      incr count
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name eco_port_hold_$added -net_name eco_port_hold_net_$added
    }
    utl::info FLW 819 "Port hold round $round: $count pins below $margin ps"
    if {!$count} break
  }
  return $added
}

# Pins over their slew limit in any corner
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# The driver of each violating net takes the next wider cell of its own
# function and Vt. Kit cells differ only in the drive strength of the name
# (INVx2, INVx3), and the equivalence search of the timer crashed here.
proc cell_family {name} {
  if {[regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)_(ASAP7_.*)$} $name -> function drive fraction kind]} {
    return $function,$kind
  }
  return ""
}

proc size_up_slew_drivers {} {
  set families {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[lsearch -glob -inline $::env(DONT_USE_CELLS) $name] ne ""} continue
      set family [cell_family $name]
      if {$family ne ""} {
        dict lappend families $family [list [$master getWidth] $name]
      }
    }
  }

  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] [list $cell $net]
    }
  }

  set sized 0
  dict for {inst_name driver} $drivers {
    lassign $driver cell net
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set family [cell_family [$master getName]]
    set larger ""
    if {$family ne "" && [dict exists $families $family]} {
      foreach candidate [lsort -integer -index 0 [dict get $families $family]] {
        lassign $candidate width name
        if {$width > [$master getWidth]} {
          set larger $name
          break
        }
      }
    }
    if {$larger ne ""} {
      replace_cell $cell $larger
    } elseif {![dict exists $::slew_buffered $inst_name]} {
      buffer_driver $cell $net
      dict set ::slew_buffered $inst_name 1
    } else {
      continue
    }
    incr sized
  }
  return $sized
}

# A driver that is already the widest of its kind (OAI22x1, AOI21x1) gets a
# buffer at its output for the whole net, once only, since the routed
# parasitics still show the old net until the next extraction
proc buffer_driver {cell net} {
  global slew_buffers
  incr slew_buffers
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell $::env(AARE_ECO_SLEW_BUFFER) -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
}

# ---- Routed database --------------------------------------------------------

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

if {![design_is_routed -verbose]} {
  utl::error FLW 801 "5_route.odb has unrouted nets."
}
set antennas_before [check_antennas]

# The ECO may leave no more routing violations than the router did
set route_report $reports/5_route_drc.rpt
if {![file exists $route_report]} {
  utl::error FLW 813 "The router's report $route_report is missing."
}
set violations_before [count_violations $route_report]
utl::info FLW 814 "Routing violations before the ECO: $violations_before"

# ---- Timing before ----------------------------------------------------------

# Extraction rewrites the wires of the database that it reads (wire order,
# dropped patches), and the detailed router then broke connectivity on
# untouched nets (DRT-0206). The routed database is therefore extracted in
# a session of its own, and this one extracts only after writing its result.
set spef_before    $results/5_route_eco_before.spef
set extract_script $::env(OBJECTS_DIR)/5_route_eco_extract.tcl
set script [open $extract_script w]
puts $script [list read_db $results/5_route.odb]
puts $script [list define_process_corner -ext_model_index 0 X]
puts $script [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $script [list write_spef $spef_before]
close $script
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $extract_script >@ stdout 2>@ stderr

read_corners $spef_before
report_eco_timing before

# ---- Netlist snapshot -------------------------------------------------------

set footprints {}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# ---- Clock pins on trunks ---------------------------------------------------

# A register that the tree builder left on a trunk beside its leaf buffers
# sees the trunk's slew at its clock pin. In run 28 that was 99.4 ps at TT on
# u_rx_check.g_skid[0].entry[62], against sign-off's 60 ps, so such a pin
# moves to the nearest leaf before the repair, which then sees its new clock.
# Nets near the register are routed again, as near a changed cell.
utl::info FLW 818 "Clock pins moved from a trunk to a leaf: [move_trunk_sinks]"

# ---- Repair -----------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Setup moves that rebuild a net need its global route, which the routed
# database keeps incomplete (RSZ-0074, with -skip_buffering too). Setup is
# repaired by sizing, Vt swap and pin swap alone.
# A larger driver loads the net before it, so the sizing runs in rounds
set slew_buffers 0
set slew_buffered {}
for {set round 0} {$round < 4 && [llength [slew_violators]]} {incr round} {
  set sized [size_up_slew_drivers]
  utl::info FLW 815 "Slew round $round: $sized drivers sized up, [llength [slew_violators]] pins over their limit left"
  if {!$sized} break
}

repair_timing -setup -setup_margin $::env(AARE_ECO_SETUP_MARGIN) -repair_tns 100 \
  -sequence sizeup,swap,vt_swap -skip_last_gasp -verbose

# The margin is smaller than the earlier stages' margin, because the routed
# parasitics are final. With their 10 ps, run 27's ECO added 1,327 cells and
# touched 2,671 nets for 37 endpoints below zero, and its incremental route
# took 8 minutes for a tenth of its first iteration.
set hold_margin $::env(AARE_ECO_HOLD_MARGIN)
repair_timing -hold -hold_margin $hold_margin -verbose

# Hold repair can stop short on a pin (RSZ-0064), which then gets a chain
# of its own
source $::env(AARE_SCRIPTS)/hold_chains.tcl
set chained [aare_hold_chains eco_hold $hold_margin 8]
utl::info FLW 804 "Hold chains: $chained BUFx2"

# Sign-off read run 28's ECO (hold margin 3 ps) at -1.5 ps at FF, on 11
# paths from the host_tx ports and one from rst_n, where the stage itself
# read no port path below -0.2 ps. Paths from the input ports therefore get
# a margin of their own, larger than the rest. A margin of 6 ps everywhere
# added 420 cells, against 105 at 3 ps, and left 13,134 nets near them to
# the route, at about 20 minutes an iteration.
set port_chained [port_hold_chains $::env(AARE_ECO_PORT_HOLD_MARGIN) 8]
utl::info FLW 804 "Hold chains from the input ports: $port_chained BUFx2"

# ---- Legalization -----------------------------------------------------------

if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

# Cells that kept their footprint are locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [footprint [$inst getMaster]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Touched nets -----------------------------------------------------------

set added   0
set swapped 0
set moved   0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
utl::info FLW 805 "ECO cells: $added added, $swapped with a new master, $moved with a new footprint or place."

# insert_buffer keeps the wires of the nets that it changes, unlike the
# resizer, so they are removed here
set destroyed 0
dict for {name net} $touched {
  incr destroyed [destroy_wire $net]
}
utl::info FLW 806 "Touched nets: [dict size $touched], wires removed here: $destroyed"

# ---- Routing ----------------------------------------------------------------

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The clock rule names M2 to M7 only. After a route with held nets the
# router's write-back crashed on it (signal 11 in dbWireEncoder::newPath),
# and with a layer rule on every routing layer it did not (the flow's gcd
# example under this clock rule). The added layer rules keep each layer's
# own width and spacing.
foreach rule [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] ne "NULL"} continue
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth   [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
    utl::info FLW 816 "Rule [$rule getName] on [$layer getName] at default width and spacing"
  }
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
route_and_check

# ---- Antennas ---------------------------------------------------------------

# Rerouted nets can break antenna rules that the routed database met. The
# ECO may leave no more violating nets than it found.
set rounds 0
while {[check_antennas] > $antennas_before && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_and_check
  incr rounds
}
set antennas_after [check_antennas -report_file $reports/5_route_eco_antennas.log]
if {$antennas_after > $antennas_before} {
  utl::error FLW 812 "Antenna violations on $antennas_after nets after the ECO, $antennas_before before."
}

# ---- Fill -------------------------------------------------------------------

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# ---- Result -----------------------------------------------------------------

write_db $results/5_route_eco.odb
write_sdc -no_timestamp $results/5_route_eco.sdc

# ---- Timing after -----------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_route_eco.spef
read_corners $results/5_route_eco.spef
report_eco_timing after
report_check_types -max_slew -max_capacitance -max_fanout -violators

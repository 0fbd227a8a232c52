# =============================================================================
# eco_lib.tcl
# Procedures of the ECO stage and its check rounds
# =============================================================================

source $::env(AARE_SCRIPTS)/eco_hold.tcl
source $::env(AARE_SCRIPTS)/hold_chains.tcl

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

# The zone of the next route (eco_zone_next) is set by its caller: the
# changed cells for the first route, new cells and checker markers after it
proc route_held {command} {
  eco_hold_nets $::eco_zone_next
  set held {}
  foreach entry $::eco_held {
    dict set held [[lindex $entry 0] getName] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $held [$net getName]]} {
      dict set ::eco_rerouted [$net getName] 1
    }
  }
  set failed [catch {uplevel #0 $command} message]
  eco_release_nets
  if {$failed} {
    error $message
  }
}

# The router can stop on a pin without access point (DRT-1231) of a net
# that the ECO did not touch. That net's wire is removed, and the route runs
# again in a session of its own (the next check round), since the router's
# second run in one session stopped on DRT-0218 on the flow's gcd example.
# The zone of the route is kept in a file for that session.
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
    utl::warn FLW 808 "DRT-1231 on [dict size $nets] nets, which lose their wires and are routed in the next session with the same zone: [dict keys $nets]"
    set out [open $::env(RESULTS_DIR)/5_route_eco_zone.txt w]
    puts $out [lsort -unique [concat {*}[dict values $::eco_zone_next]]]
    close $out
    return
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

# The router does not judge the corners of held wires, which are special
# wiring for its run. In run 29 sign-off's routing check found 131 markers
# (corner spacing on M2 to M5, end-of-line keep-out on M4) that the router
# had counted as none, each between a held net and a net that the ECO routed
# again, most often at a patch that the router had added. The router's
# checker therefore reads the released layout, where every net is a regular
# net. Markers between held nets alone stood in the routed database already
# and are counted, not routed.
#   returns a list of {type nets box}, box in database units
proc check_markers {file} {
  set block   [ord::get_db_block]
  set markers {}
  set report  [open $file]
  set type    ""
  set nets    {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            utl::error FLW 824 "The checker names net $name, which the design does not hold."
          }
          if {![$net isSpecial]} {
            lappend nets $net
          }
        }
      }
      continue
    }
    set number {(-?[0-9.]+)}
    if {[regexp "bbox = \\($number, $number\\) - \\($number, $number\\)" $line -> x1 y1 x2 y2]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
      lappend markers [list $type $nets $box]
      set nets {}
    }
  }
  close $report
  return $markers
}

# Extraction in a session of its own (see "Timing before"), read back for
# every corner
proc extract_apart {tag} {
  global results
  set odb    $results/5_route_eco_$tag.odb
  set spef   $results/5_route_eco_$tag.spef
  set script $::env(OBJECTS_DIR)/5_route_eco_$tag.tcl
  write_db $odb
  set file [open $script w]
  puts $file [list read_db $odb]
  puts $file [list define_process_corner -ext_model_index 0 X]
  puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $file [list write_spef $spef]
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $script >@ stdout 2>@ stderr
  read_corners $spef
  file delete $odb
}

# One check of the released layout: the router's checker, and timing on
# the layout's own extraction. Nets in a marker that names a net that the
# ECO routed lose their wires. The repair's estimate of a net that it
# changes can hide a hold miss on the net's other loads: in run 29 a hold
# buffer on one load of u_buffer.g_bank[12].u_slice.sram_write_data[28]
# raised the net's estimate from 6.0 to 8.4 fF, the path to the other load
# (the SRAM's wd_in[28]) read +7.9 ps, and -0.2 ps once routed. Endpoints
# under the routed hold margin therefore get a buffer each here. New cells
# and markers, widened by the route margin, make the zone of another route.
#   returns 1 when another route is needed
proc check_round {round} {
  global reports block
  set margin [ord::microns_to_dbu $::env(AARE_ECO_ROUTE_MARGIN)]

  set file $reports/5_route_eco_check_$round.rpt
  file delete $file
  drt::check_drc -output_file $file
  if {![file exists $file]} {
    utl::error FLW 825 "The router's checker wrote no report to $file."
  }
  set markers [check_markers $file]
  set nets    {}
  set boxes   {}
  set old     0
  foreach marker $markers {
    lassign $marker type list box
    set ours 0
    foreach net $list {
      if {[dict exists $::eco_rerouted [$net getName]]} {
        set ours 1
      }
    }
    if {!$ours} {
      incr old
      continue
    }
    lappend boxes $box
    foreach net $list {
      dict set nets [$net getName] $net
    }
  }
  utl::info FLW 826 "Check $round: [llength $markers] markers, $old between held nets alone; [llength $boxes] markers with [dict size $nets] nets to route again"

  extract_apart check_$round
  report_eco_timing "check $round"
  if {$round > $::env(AARE_ECO_CHECK_ROUNDS)} {
    set ::markers_left [llength $boxes]
    if {[llength $boxes]} {
      utl::warn FLW 827 "[llength $boxes] markers on nets that the ECO routed are left after $::env(AARE_ECO_CHECK_ROUNDS) check rounds, see $file"
    }
    return 0
  }

  set added {}
  if {[sta::worst_slack_cmd min] < $::env(AARE_ECO_ROUTED_HOLD_MARGIN) * 1e-12} {
    set names {}
    foreach inst [$block getInsts] {
      dict set names [$inst getName] 1
    }
    global_route -start_incremental
    set chained [aare_hold_chains eco_routed_${round} $::env(AARE_ECO_ROUTED_HOLD_MARGIN) 4]
    utl::info FLW 828 "Check $round: $chained BUFx2 on endpoints under $::env(AARE_ECO_ROUTED_HOLD_MARGIN) ps of hold"
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $names [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      } else {
        lappend added $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    # The nets of the new cells lose their wires ahead of the global route,
    # which otherwise left them guides that miss the new pins (DRT-0218 on
    # the flow's gcd example)
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
          destroy_wire $net
        }
      }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco_check_$round.rpt
  }

  if {![dict size $nets]} {
    return 0
  }
  dict for {name net} $nets {
    destroy_wire $net
  }
  set ::eco_zone_next [eco_zone_boxes [eco_zone $added $margin] $boxes $margin]
  route_and_check
  return 1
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

# Detailed router settings of the flow's route stage
proc eco_route_args {} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $route_args
}

# The clock rule names M2 to M7 only. After a route with held nets the
# router's write-back crashed on it (signal 11 in dbWireEncoder::newPath),
# and with a layer rule on every routing layer it did not (the flow's gcd
# example under this clock rule). The added layer rules keep each layer's
# own width and spacing.
proc complete_rules {} {
  set block [ord::get_db_block]
  foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] ne "NULL"} continue
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth   [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
      utl::info FLW 816 "Rule [$rule getName] on [$layer getName] at default width and spacing"
    }
  }
}

# Names of the nets that the ECO has routed, kept between sessions
proc save_rerouted {file} {
  set out [open $file w]
  puts $out [join [dict keys $::eco_rerouted] "\n"]
  close $out
}

proc load_rerouted {file} {
  set ::eco_rerouted {}
  set in [open $file]
  foreach name [split [read $in] "\n"] {
    if {$name ne ""} {
      dict set ::eco_rerouted $name 1
    }
  }
  close $in
}

# ---- Vt swaps ---------------------------------------------------------------

# The next Vt of a kit cell in the given order with the same footprint,
# or ""
proc next_vt {name order} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  set next [dict get $order $vt]
  if {$next eq "" || [[ord::get_db] findMaster $base$next] eq "NULL"} {
    return ""
  }
  return $base$next
}

proc slower_vt {name} {
  return [next_vt $name {SL L L R R {}}]
}

proc faster_vt {name} {
  return [next_vt $name {R L L SL SL {}}]
}

# Paths under the hold margin slow down by one Vt step a round, at the cell
# of the path with the most setup slack, as long as that slack exceeds the
# setup guard. The wires stay as routed, since the footprint is the same.
# The paths are read out before any swap, which makes the timer's path
# objects stale (a crash in its property lookup otherwise).
#   returns the number of cells swapped
proc hold_vt_swaps {from margin guard rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set options [list -path_delay min -slack_max $margin -group_path_count 20000 -endpoint_path_count 1]
    if {$from ne ""} {
      lappend options -from $from
    }
    set paths {}
    foreach end [find_timing_paths {*}$options] {
      if {[get_property $end slack] >= $margin} continue
      set cells {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
      lappend paths [lsort -unique $cells]
    }

    set count 0
    foreach cells $paths {
      set best  ""
      set room  $guard
      foreach name $cells {
        set cell   [get_cells $name]
        set slower [slower_vt [get_property $cell ref_name]]
        if {$slower eq ""} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set slack [get_property $output slack_max]
          if {$slack > $room} {
            set room $slack
            set best [list $cell $slower]
          }
        }
      }
      if {$best eq ""} continue
      replace_cell {*}$best
      incr count
    }
    incr swapped $count
    utl::info FLW 830 "Hold Vt round $round: [llength $paths] endpoints under $margin ps, $count cells one Vt slower"
    if {!$count} break
  }
  return $swapped
}

# ---- Capture-side Vt swaps --------------------------------------------------

# Hold shortfall below the margins, summed over endpoints (ps): every
# endpoint against the hold margin, and paths from the input ports once
# more against the port margin
proc hold_shortfall {margin port_margin} {
  set total 0.0
  foreach {from limit} [list {} $margin [all_inputs -no_clocks] $port_margin] {
    set options [list -path_delay min -slack_max $limit -group_path_count 20000 -endpoint_path_count 1]
    if {$from ne ""} {
      lappend options -from $from
    }
    foreach end [find_timing_paths {*}$options] {
      set total [expr {$total + $limit - [get_property $end slack]}]
    }
  }
  return $total
}

# The names of the cells of a register's clock path, leaf first: tree
# buffers and clock gates up to the clock port, at most levels of them
proc clock_path_cells {name levels} {
  set cells {}
  set pin [get_pins -quiet $name/CLK]
  while {$pin ne "" && [llength $cells] < $levels} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_full_name [get_cells -of_objects $driver]]
    lappend cells $cell
    set pin [get_pins -quiet $cell/A]
    if {$pin eq ""} {
      set pin [get_pins -quiet $cell/CLK]
    }
  }
  return $cells
}

# Endpoints that stay under the hold margin once their data paths have no
# slower cell with setup room take the swap at the capture side: the
# register one Vt slower (a smaller hold check at FF), then the cells of its
# clock path one Vt faster, leaf first, which clock the register earlier. A
# clock cell also clocks the other registers of its branch, so that each
# swap is kept only when the summed shortfall under the margins falls, the
# worst hold slack does not fall, and the worst setup slack stays above the
# setup margin or where it was; otherwise it is undone. The wires stay as
# routed, since the footprint is the same.
#   returns the number of cells swapped
proc capture_vt_swaps {margin port_margin setup_margin levels} {
  set ends {}
  foreach {from limit} [list {} $margin [all_inputs -no_clocks] $port_margin] {
    set options [list -path_delay min -slack_max $limit -group_path_count 20000 -endpoint_path_count 1]
    if {$from ne ""} {
      lappend options -from $from
    }
    foreach end [find_timing_paths {*}$options] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      dict set ends [get_full_name $pin] [list [get_full_name [get_cells -of_objects $pin]] $limit]
    }
  }

  set swapped 0
  set tried 0
  set shortfall [hold_shortfall $margin $port_margin]
  dict for {pin_name end} $ends {
    lassign $end reg limit
    set candidates [list [list $reg [slower_vt [get_property [get_cells $reg] ref_name]]]]
    foreach name [clock_path_cells $reg $levels] {
      lappend candidates [list $name [faster_vt [get_property [get_cells $name] ref_name]]]
    }
    foreach candidate $candidates {
      if {[get_property [get_pins $pin_name] slack_min] >= $limit} break
      lassign $candidate name master
      if {$master eq ""} continue
      set cell   [get_cells $name]
      set before [get_property $cell ref_name]
      set setup  [sta::worst_slack_cmd max]
      set hold   [sta::worst_slack_cmd min]
      replace_cell $cell $master
      incr tried
      set now [hold_shortfall $margin $port_margin]
      set setup_now [sta::worst_slack_cmd max]
      set hold_now  [sta::worst_slack_cmd min]
      if {$now < $shortfall - 0.01
          && $hold_now >= $hold
          && $setup_now >= min($setup, $setup_margin * 1e-12)} {
        set shortfall $now
        incr swapped
        utl::info FLW 835 [format "Capture-side swap %s: %s to %s, shortfall %.1f ps" $name $before $master $now]
      } else {
        replace_cell $cell $before
      }
    }
  }
  utl::info FLW 834 [format "Capture-side Vt swaps: %d endpoints under the margins, %d tries, %d kept, shortfall %.1f ps" \
    [dict size $ends] $tried $swapped $shortfall]
  return $swapped
}

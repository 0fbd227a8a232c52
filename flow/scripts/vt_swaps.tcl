# =============================================================================
# vt_swaps.tcl
# Hold repair by slower Vt in place
# =============================================================================

# The next slower Vt of a kit cell with the same footprint, or ""
proc slower_vt {name} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq "" || [[ord::get_db] findMaster $base$next] eq "NULL"} {
    return ""
  }
  return $base$next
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

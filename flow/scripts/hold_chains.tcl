# =============================================================================
# hold_chains.tcl
# Delay chains ahead of pins that hold repair leaves
# =============================================================================

# The resizer's hold repair can stall on a pin (RSZ-0064) and then keep
# adding buffers elsewhere without gain (runs 11 and 12). Each pin that
# still fails hold, and has room for setup, gets one BUFx2 ahead of it
# alone in each round.
proc aare_hold_chains {prefix margin rounds} {
  set cell  [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 5000 -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }

    # Timing updates after each insertion, so the paths are read first
    set count 0
    foreach name $pins {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < 60} continue
      incr added
      incr count
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    }
    utl::info FLW 765 "Hold chains round $round: $count pins below $margin ps"
    if {!$count} break
  }
  return $added
}

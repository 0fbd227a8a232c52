# =============================================================================
# model.tcl
# Late and early timing models of one corner
# =============================================================================

# Sourced by corner.tcl with the constraints and parasitics in place. Every
# arc is timed again with the derates and written over the raw model's
# value, because write_timing_model sets every derate aside, the SRAMs' own
# included. Outputs get a late and an early model, because one Liberty arc
# gives an output one delay for setup and hold alike.

set raw $work/${design}_${corner}_raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw

# ---- Input checks -----------------------------------------------------------

# Worst over the endpoints that the port reaches, counted as in
# write_timing_model. Setup is the data delay less the capture clock latency
# plus the setup time, and hold is the latency less the data delay plus the
# hold time.
set arcs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach side {max min} type {setup_rising hold_rising} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[[$end target_clk_edge] transition] ne "^"} {
          utl::error FLW 820 "$name is captured on a falling clock edge, which the model does not hold."
        }
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        set margin [expr {$side eq "max" ? $delay - $latency : $latency - $delay}]
        set margin [sta::time_sta_ui [expr {$margin + [$end margin]}]]
        if {![dict exists $arcs $name $type $rf] || $margin > [dict get $arcs $name $type $rf]} {
          dict set arcs $name $type $rf $margin
        }
      }
    }
  }
}

# ---- Output delays ----------------------------------------------------------

# Arrival after the clk edge at time zero, at the SDC's load
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach side {max min} model {late early} {
      set ends [find_timing_paths -${rf}_to $port -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        dict set arcs $name $model $rf [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
    }
  }
}
set timed 0
dict for {name types} $arcs {
  dict for {type edges} $types {
    incr timed [dict size $edges]
  }
}

# ---- Clock tree -------------------------------------------------------------

# The tree has no SRAM arc, so its latency scales exactly with the derate
# on cells and nets, which must then be equal.
foreach side {early late} {
  if {$derate($side) != $net_derate($side)} {
    utl::error FLW 821 "The $side derate is $derate($side) on cells and $net_derate($side) on nets, so the clock tree latency cannot be scaled."
  }
}
dict set scale min_clock_tree_path $derate(early)
dict set scale max_clock_tree_path $derate(late)

# ---- Rewrite ----------------------------------------------------------------

# Liberty tables are linear between their points and beyond the last ones
proc table_value {index values load} {
  set i 0
  while {$i < [llength $index] - 2 && $load > [lindex $index $i+1]} {
    incr i
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set source [open $raw r]
set lines [split [read -nonewline $source] "\n"]
close $source

set models {late early}
foreach model $models {
  set text($model) {}
}
set used 0
set pin ""
set type ""
set table ""
set index {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance ""
    set type ""
  }
  regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(?:cell_|)(rise|fall)(?:_constraint|)\(} $line -> table
  if {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  }
  if {[regexp {index_1\("([^"]*)"\)} $line -> numbers]} {
    set index [lmap number [split $numbers ,] {string trim $number}]
  }

  if {[regexp {^library \(} $line]} {
    foreach model $models {
      lappend text($model) "library (${design}_${corner}_$model) \{"
    }
    continue
  }
  if {![regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
    foreach model $models {
      lappend text($model) $line
    }
    continue
  }
  if {$table eq ""} {
    foreach model $models {
      lappend text($model) $line
    }
    continue
  }

  # Every delay and constraint of the raw model is replaced, or the
  # session stops
  set values [lmap number [split $numbers ,] {string trim $number}]
  switch $type {
    setup_rising -
    hold_rising {
      if {![dict exists $arcs $pin $type $table] || [llength $values] != 1} {
        utl::error FLW 822 "No derated $type $table arc for $pin."
      }
      set value [dict get $arcs $pin $type $table]
      # Derates lengthen data and clock paths alike, which only ever widens
      # a check
      if {$value < $values - 0.01} {
        utl::error FLW 823 "$pin $type $table reads $value ps derated, better than $values ps without."
      }
      incr used
      foreach model $models {
        set new($model) [list $value]
      }
    }
    min_clock_tree_path -
    max_clock_tree_path {
      foreach model $models {
        set new($model) [lmap value $values {expr {$value * [dict get $scale $type]}}]
      }
    }
    rising_edge {
      # Shifted so that the table gives the block's arrival at the load it
      # was timed with, which is the SDC's set_load plus the pin's own
      # capacitance that OpenSTA adds to a driver's load
      set load [expr {$capacitance + [lindex $loads 0]}]
      set reference [table_value $index $values $load]
      foreach model $models {
        if {![dict exists $arcs $pin $model $table]} {
          utl::error FLW 824 "No $model $table arrival for $pin."
        }
        set shift [expr {[dict get $arcs $pin $model $table] - $reference}]
        set new($model) [lmap value $values {expr {$value + $shift}}]
        incr used
      }
    }
    default {
      utl::error FLW 825 "The raw model has a $type arc on $pin, which the rewrite does not handle."
    }
  }
  foreach model $models {
    lappend text($model) "${indent}values(\"[join [lmap value $new($model) {format %.5f $value}] ,]\");"
  }
  set table ""
}
if {$used != $timed} {
  utl::error FLW 826 "$timed arcs were timed with derates, but the raw model holds $used of them."
}

# ---- Files ------------------------------------------------------------------

dict set usage late  {-max latest}
dict set usage early {-min earliest}
foreach model $models {
  lassign [dict get $usage $model] side arrival
  set other [lindex [lsearch -inline -all -not $models $model] 0]
  set output [open $views/${design}_${corner}_$model.lib w]
  puts $output "/*"
  puts $output " * ${design}_${corner}_$model.lib"
  puts $output " * [string totitle $model] timing model of $design at [dict get $condition $corner], functional mode."
  puts $output " * Generated by flow/scripts/views/model.tcl from [file tail $::env(VIEWS_ODB)]."
  puts $output " *"
  puts $output " * Parasitics are $parasitics."
  puts $output " * Written without the ports' driving cells, which the SoC supplies."
  puts $output " * Port budgets count from the clock arrival at the block's registers:"
  puts $output [format " * %.1f ps after clk at this pin (late), %.1f ps (early)." $late $early]
  puts $output " *"
  puts $output " * Arcs hold the block's on-chip variation, $derate(early) early and $derate(late) late"
  puts $output " * on cells and nets, with the SRAM macros' own derate. Read this file"
  puts $output " * with $side and ${design}_${corner}_$other.lib with [lindex [dict get $usage $other] 0]. The two"
  puts $output " * differ only in their output arcs, which here give the $arrival arrival."
  puts $output " * Set the instance's own derate to 1.0, since the SoC's derate would"
  puts $output " * count the variation twice."
  puts $output " *"
  puts $output " * ESTIMATE: the SRAM macros have a typical view only, timed here with"
  puts $output " * a 10% derate. Ports whose arcs pass an SRAM macro without a register:"
  if {[llength $through_sram]} {
    foreach port $through_sram {
      puts $output " *   $port"
    }
  } else {
    puts $output " *   none; every SRAM arc lies between registers inside the block."
  }
  puts $output " */"
  puts $output [join $text($model) "\n"]
  close $output
}
utl::info FLW 827 "Timing models written with $timed derated arcs."

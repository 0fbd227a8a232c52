# =============================================================================
# corner.tcl
# Timing model and parasitics at one corner
# =============================================================================

# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, so each corner gets a session of its own.
set corner  $::env(VIEWS_CORNER)
set design  $::env(DESIGN_NAME)
set views   $::env(VIEWS_DIR)
set work    $::env(VIEWS_WORK)

dict set libraries ss SLOW_LIB_FILES
dict set libraries ff FAST_LIB_FILES
dict set condition ss "SS, 0.63 V, 100 C"
dict set condition ff "FF, 0.77 V, 0 C"
if {![dict exists $libraries $corner]} {
  utl::error FLW 781 "VIEWS_CORNER is $corner, expected ss or ff."
}

# ---- Design -----------------------------------------------------------------

source $::env(PLATFORM_TCL)
foreach library $::env([dict get $libraries $corner]) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ---- Parasitics -------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A database from before routing gives estimated parasitics only, which the
# model's header then states.
set spef $views/${design}_$corner.spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set parasitics "extracted from the routed layout ([file tail $::env(RCX_RULES)])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  set parasitics "estimated from placement, since the database is not routed"
}
read_spef $spef

# ---- Constraints ------------------------------------------------------------

# The port budgets count from the mean arrival on the built tree. The tree
# is built once the clock port drives buffers only.
set clock_loads [[[$block findBTerm clk] getNet] getITerms]
set ::clock_tree_built [expr {[llength $clock_loads] > 0}]
foreach iterm $clock_loads {
  if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}

# write_timing_model counts a driving cell into every arc, the clock port's
# too, and the SoC counts its own driver again. The models are therefore
# written from the SDC with its set_driving_cell calls left out. It is read
# as the flow reads it, the functional mode with scan_en free, and without
# the flow's false path on scan_en's setup, so that the models carry both
# of scan_en's arcs. The port delays are recorded on the way, so that the
# budgets can be checked against the models.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::views_drivers {}
set ::views_false   {}
set ::views_delays  {}
set loads {}
set constant {}
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  lappend ::views_drivers $args
}
rename ::set_false_path ::views_set_false_path
proc ::set_false_path {args} {
  lappend ::views_false $args
}
set recorded {set_input_delay set_output_delay set_clock_uncertainty set_load set_timing_derate set_case_analysis}
foreach command $recorded {
  rename ::$command ::views_$command
  proc ::$command {args} [format {
    lappend ::views_delays [list %1$s $args]
    uplevel 1 [list ::views_%1$s {*}$args]
  } $command]
}
source $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
rename ::set_false_path {}
rename ::views_set_false_path ::set_false_path
foreach command $recorded {
  rename ::$command {}
  rename ::views_$command ::$command
}
if {![llength $::views_drivers]} {
  utl::error FLW 782 "No driving cell was held back from the SDC, so the models may count one."
}
if {[llength $::views_false] != 1} {
  utl::error FLW 790 "[llength $::views_false] false paths were held back from the SDC, expected the one on scan_en's setup."
}

# A load set after read_spef is timed wrongly until the SPEF is read again
read_spef $spef

report_worst_slack -max
report_worst_slack -min

# ---- Port budgets -----------------------------------------------------------

# {port {max delay min delay}} in ps, and the register clock pin that the
# delays count from
set budgets   {}
set reference {}
foreach call $::views_delays {
  lassign $call command arguments
  set numbers [lsearch -all -inline -regexp $arguments {^-?[0-9.]+$}]
  switch $command {
    set_clock_uncertainty {
      set uncertainty([string range [lsearch -inline -regexp $arguments {^-(setup|hold)$}] 1 end]) $numbers
      continue
    }
    set_load {
      lappend loads {*}$numbers
      continue
    }
    set_case_analysis {
      foreach object [lindex $arguments end] {
        lappend constant [get_full_name $object]
      }
      continue
    }
    set_timing_derate {
      # Global derates only, not the SRAMs'
      if {[llength $arguments] == 3 && [lindex $arguments 2] eq "-cell_delay"} {
        set derate([string range [lindex $arguments 0] 1 end]) $numbers
      }
      if {[llength $arguments] == 3 && [lindex $arguments 2] eq "-net_delay"} {
        set net_derate([string range [lindex $arguments 0] 1 end]) $numbers
      }
      continue
    }
  }
  set side ""
  set value ""
  set ports {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -glob -- $word {
      -max -
      -min           { set side [string range $word 1 end] }
      -clock         { incr i }
      -reference_pin { incr i; lappend reference [get_full_name [lindex $arguments $i]] }
      -*             {}
      default {
        if {[string is double -strict $word]} {
          set value $word
        } else {
          foreach object $word {
            lappend ports [get_full_name $object]
          }
        }
      }
    }
  }
  if {$side eq "" || $value eq ""} {
    utl::error FLW 783 "Cannot read the budget from $command $arguments."
  }
  foreach port $ports {
    dict set budgets $port $side $value
  }
}
set reference [lsort -unique $reference]
if {[llength $reference] != 1} {
  utl::error FLW 784 "The port delays count from [llength $reference] reference pins, expected one."
}
set reference [lindex $reference 0]

# Clock arrival at the reference pin. Input launch and output hold capture
# take the late arrival, the other two the early one.
proc clock_arrival {pin side} {
  set times {}
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    lappend times [[$paths next] arrival]
  }
  $paths finish
  if {![llength $times]} {
    utl::error FLW 785 "No clock arrives at $pin."
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}
set late  [clock_arrival $reference max]
set early [clock_arrival $reference min]

# Worst slack at each port, for a rising and a falling edge there. A port
# that nothing reads or that case analysis holds has no path, and the
# timer's slack there means nothing.
set rows {}
foreach port [lsort [dict keys $budgets]] {
  set object [get_ports $port]
  set net [[$block findBTerm $port] getNet]
  set timed [expr {$port ni $constant && $net ne "NULL" && [llength [$net getITerms]] > 0}]
  set row [list $port [get_property $object direction]]
  foreach side {max min} {
    lappend row [dict get $budgets $port $side]
    foreach rf {rise fall} {
      set slack [get_property $object slack_${side}_$rf]
      lappend row [expr {$timed && abs($slack) < 1e20 ? [format %.2f $slack] : ""}]
    }
  }
  lappend rows $row
}

# Ports that reach an SRAM macro's pins without a register between, whose
# arcs therefore rest on the macros' typical view
set sram_inputs {}
set sram_clocks {}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sram_clocks $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend sram_inputs $pin
    }
  }
}
if {[llength $sram_clocks] != 23} {
  utl::error FLW 788 "Found [llength $sram_clocks] SRAM clock pins, expected 23."
}
set through_sram {}
foreach side {max min} {
  foreach {from to} [list [all_inputs -no_clocks] $sram_inputs $sram_clocks [all_outputs]] {
    foreach end [find_timing_paths -from $from -to $to -path_delay $side \
                   -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[dict exists $budgets [get_full_name $point]]} {
          lappend through_sram [get_full_name $point]
        }
      }
    }
  }
}
set through_sram [lsort -unique $through_sram]

# The same search must see the SRAM reads into the block's own registers
if {![llength [find_timing_paths -from $sram_clocks -path_delay max]]} {
  utl::error FLW 789 "No path starts at an SRAM clock pin, so the search above proves nothing."
}

set loads [lsort -unique -real $loads]
if {[llength $loads] != 1 || ![info exists uncertainty(setup)] || ![info exists uncertainty(hold)]
    || ![info exists derate(early)] || ![info exists derate(late)]
    || ![info exists net_derate(early)] || ![info exists net_derate(late)]} {
  utl::error FLW 787 "The SDC sets loads $loads, uncertainty [array get uncertainty], cell derates [array get derate] and net derates [array get net_derate], expected one of each."
}
set output [open $work/${design}_${corner}_ports.csv w]
puts $output "# reference $reference"
puts $output "# period_ps [get_property [get_clocks clk] period]"
puts $output "# setup_uncertainty_ps $uncertainty(setup)"
puts $output "# hold_uncertainty_ps $uncertainty(hold)"
puts $output "# load_ff [lindex $loads 0]"
puts $output "# early_derate $derate(early)"
puts $output "# late_derate $derate(late)"
puts $output "# late_ps [format %.2f $late]"
puts $output "# early_ps [format %.2f $early]"
puts $output "port,direction,max_ps,setup_rise_slack_ps,setup_fall_slack_ps,min_ps,hold_rise_slack_ps,hold_fall_slack_ps"
foreach row $rows {
  puts $output [join $row ,]
}
close $output
utl::info FLW 786 "Budgets of [llength $rows] ports count from $reference, [format %.1f $late] ps late and [format %.1f $early] ps early."

# ---- Wrapper ----------------------------------------------------------------

# The model check instantiates the block once in a netlist of its own
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
  dict set widths $name [expr {max($width, $bit + 1)}]
  dict set directions $name [string tolower [$bterm getIoType]]
}
set output [open $work/${design}_wrapper.v w]
puts $output "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
foreach name [dict keys $widths] {
  set width [dict get $widths $name]
  puts $output "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $output "  $design u_block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $output "endmodule"
close $output

# ---- Timing models ----------------------------------------------------------

source [file join [file dirname [info script]] model.tcl]

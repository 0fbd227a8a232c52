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

# write_timing_model counts an input's driving cell into every arc, and the
# SoC counts its own driver again. The drivers are held back while the SDC
# is read and set again for the SDC of the hand-off.
set ::env(SIGNOFF_MODE) func
set ::views_drivers {}
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  lappend ::views_drivers $args
}
source $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {![llength $::views_drivers]} {
  utl::error FLW 782 "No driving cell was held back from the SDC, so the models may count one."
}

# A load set after read_spef is timed wrongly until the SPEF is read again
read_spef $spef

report_worst_slack -max
report_worst_slack -min

# ---- Timing model -----------------------------------------------------------

set model $work/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

set source [open $model r]
set text [read $source]
close $source

set output [open $views/${design}_$corner.lib w]
puts $output "/*"
puts $output " * ${design}_$corner.lib"
puts $output " * Timing model of $design at [dict get $condition $corner], functional mode."
puts $output " *"
puts $output " * ESTIMATE: the SRAM macros have a typical view only, so every arc"
puts $output " * through an SRAM carries a 10% derate in place of a corner view."
puts $output " * Parasitics are $parasitics."
puts $output " * Written without the ports' driving cell, which the SoC supplies."
puts $output " */"
puts -nonewline $output $text
close $output

# ---- Constraints for the hand-off -------------------------------------------

if {$corner eq "ss"} {
  foreach arguments $::views_drivers {
    set_driving_cell {*}$arguments
  }
  write_sdc -no_timestamp -digits 3 $views/$design.sdc
}

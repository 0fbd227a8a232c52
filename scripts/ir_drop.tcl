# =============================================================================
# ir_drop.tcl
# Static IR drop of both rails under stated assumptions
# =============================================================================

# With Liberty loaded, psm::set_inst_power adds to the power that the
# solver finds itself instead of replacing it. The powers are therefore
# found in one OpenROAD run and the grid is solved in another without
# Liberty.
set step       $::env(IR_STEP)
set output     $::env(IR_OUT)
set powers     $::env(IR_POWER_FILE)
set corner     $::env(IR_CORNER)
file mkdir $output

dict set voltages tt $::env(TC_VOLTAGE)
dict set voltages ss $::env(WC_VOLTAGE)
if {![dict exists $voltages $corner]} {
  utl::error FLW 801 "IR_CORNER is $corner, expected tt or ss."
}

# ---- Power ------------------------------------------------------------------

if {$step eq "power"} {
  set activity $::env(IR_ACTIVITY)
  set macros   $::env(IR_MACROS)

  dict set libraries tt TC_NLDM_LIB_FILES
  dict set libraries ss WC_NLDM_LIB_FILES
  if {$macros ni {liberty specification both}} {
    utl::error FLW 802 "IR_MACROS is $macros, expected liberty, specification or both."
  }

  source $::env(PLATFORM_TCL)
  foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $::env(IR_ODB)
  read_spef $::env(IR_SPEF)
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]

  # With no activity file, the tool's default input activity stands, as in
  # the flow's final report
  if {$activity ne ""} {
    if {![file exists $activity]} {
      utl::error FLW 803 "No activity file at $activity."
    }
    # The file fills an array in the namespace of its writer
    namespace eval ::so {}
    source $activity
  }
  report_power

  # Full-clock macro power, in W
  dict set specified fakeram_256x128 3.0e-3
  dict set specified fakeram_256x64  2.0e-3
  dict set specified fakeram7_256x32 1.2e-3

  set scene [sta::cmd_scene]
  set file  [open $powers w]
  set total 0.0
  set macro_watts 0.0
  set macro_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    if {[dict exists $specified $master]} {
      switch $macros {
        specification { set watts [dict get $specified $master] }
        both          { set watts [expr {$watts + [dict get $specified $master]}] }
      }
      set macro_watts [expr {$macro_watts + $watts}]
      incr macro_count
    }
    if {$watts > 0} {
      puts $file [list ir_power [$inst getName] $watts]
      set total [expr {$total + $watts}]
    }
  }
  close $file
  if {$macro_count != 23} {
    utl::error FLW 804 "Found $macro_count SRAM macros, expected 23."
  }
  puts [format "IR power: %.2f mW in all, %.2f mW in %d macros (%s), corner %s, activity %s" \
          [expr {$total * 1e3}] [expr {$macro_watts * 1e3}] $macro_count $macros $corner \
          [expr {$activity eq "" ? "default" : [file tail $activity]}]]
  exit
}

# ---- Grid -------------------------------------------------------------------

if {$step ne "grid"} {
  utl::error FLW 805 "IR_STEP is $step, expected power or grid."
}

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The database holds the platform's resistance for M1 to M7 and the cuts,
# and the extraction rules' for M8 and M9 from the flow's final report.
# Layers named in IR_IDEAL are made nearly ideal, which shows how much of the
# drop each one carries.
foreach name $::env(IR_IDEAL) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 806 "No layer $name."
  }
  $layer setResistance 1e-6
}

set count 0
proc ir_power {name watts} {
  global block count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 807 "No instance $name."
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr count
}
source $powers
utl::info FLW 808 "Power of $count instances read from [file tail $powers]."

# The block's M9 pin shapes are the sources. IR_SOURCES names another of
# the tool's source models (BUMPS, STRAPS).
set sources [expr {$::env(IR_SOURCES) ne "" ? [list -source_type $::env(IR_SOURCES)] : {}}]
set_pdnsim_net_voltage -net VDD -voltage [dict get $voltages $corner]
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net $::env(IR_NETS) {
  analyze_power_grid -net $net -voltage_file $output/$net.voltage.csv {*}$sources
}

# =============================================================================
# aare_amsdu.sdc
# Functional and scan shift constraints, in ps and fF
# =============================================================================

# ---- Mode -------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow sets
# nothing and times the functional clock with scan_en free, so that the scan
# paths and scan_en itself get their repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set aare_mode $::env(SIGNOFF_MODE)
  set aare_flow 0
} else {
  set aare_mode func
  set aare_flow 1
}
if {$aare_mode ni {func shift}} {
  error "SIGNOFF_MODE is $aare_mode, expected func or shift"
}

# ---- Clock clk --------------------------------------------------------------

set aare_period [dict get {func 941 shift 10000} $aare_mode]

create_clock -name clk -period $aare_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- Test ports -------------------------------------------------------------

# Test mode selects the reset bypass, which is used only while shifting at
# 10 ns. Left free, it would time rst_n to every register at 941 ps.
set_case_analysis [expr {$aare_mode eq "shift" ? 1 : 0}] [get_ports test_mode]

# Scan enable is held at 0 in the functional mode and timed against its
# 2.0 ns budget in the shift mode. It switches only while the clock runs at
# the shift period, so the flow leaves its setup to that mode and repairs
# its hold, which does not depend on the period.
if {$aare_mode eq "func" && !$aare_flow} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$aare_flow} {
  set_false_path -setup -from [get_ports scan_en]
}

# ---- On-chip variation ------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram Liberty has a typical view only, so its arcs carry 10% both
# ways. Its setup and hold checks grow by 10% each, and OpenSTA takes the
# hold check from the early factor.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram*]

# ---- Drive and load ---------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- Port budgets -----------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which is the
# plain -clock before the tree is built and a reference pin after.
source /opt/signoff/sdc.tcl
set aare_outside [at_mean_arrival clk]

proc aare_budget {patterns delay} {
  global aare_outside
  set inputs {}
  set outputs {}
  foreach port [all_inputs -no_clocks] {
    foreach pattern $patterns {
      if {[string match $pattern [get_name $port]]} { lappend inputs $port; break }
    }
  }
  foreach port [all_outputs] {
    foreach pattern $patterns {
      if {[string match $pattern [get_name $port]]} { lappend outputs $port; break }
    }
  }
  if {[llength $inputs]} {
    set_input_delay  {*}$aare_outside -max $delay $inputs
    set_input_delay  {*}$aare_outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$aare_outside -max $delay $outputs
    set_output_delay {*}$aare_outside -min 0 $outputs
  }
}

if {$aare_mode eq "func"} {
  # Host streams, from a DMA engine across the die
  aare_budget host_* 518

  # Security streams, from the adjacent encryption engine
  aare_budget sec_* 376

  # Register port
  aare_budget reg_* 470

  # Test and reset ports
  aare_budget {scan_* test_mode rst_n} 470
} else {
  # Every port while shifting
  aare_budget * 2000
}

# =============================================================================
# cts_post.tcl
# SRAM clock taps, port budgets on the tree, timing repair
# =============================================================================

global aare_sram_clocks

# ---- SRAM clock taps --------------------------------------------------------

# Each SRAM is clocked from the branch of its own bank-slice register, two
# cells up the tree, so that it sees its clock ahead of that register and the
# SRAM's 50 ps input hold needs few buffers.
set block [ord::get_db_block]

proc slice_register {inst} {
  set net [[$inst findITerm ce_in] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} break
    if {[[$driver getMaster] isSequential]} { return $driver }
    set inputs [lmap pin [$driver getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc clock_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} { return [$pin getNet] }
  }
  return "NULL"
}

dict for {name root} $aare_sram_clocks {
  set inst [$block findInst $name]
  set register [slice_register $inst]
  set tap [$block findNet $root]
  if {$register ne {}} {
    set tap [[$register findITerm CLK] getNet]
    for {set level 0} {$level < 2} {incr level} {
      set driver {}
      foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq {} || [clock_input $driver] eq "NULL"} break
      set tap [clock_input $driver]
    }
  } else {
    utl::warn FLW 753 "No bank-slice register found for $name; its clock stays on the root."
  }
  [$inst findITerm clk] connect $tap
  utl::info FLW 754 "Clock of $name from [$tap getName]."
}

# ---- Port budgets on the built tree -----------------------------------------

# The SDC measures the mean arrival once the tree exists, and the port delays
# take a reference pin from then on.
set ::clock_tree_built 1
source $::env(AARE_SDC_FILE)
estimate_parasitics -placement

# ---- Timing repair ----------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

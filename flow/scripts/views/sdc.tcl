# =============================================================================
# sdc.tcl
# Constraints of one mode, written out flat
# =============================================================================

# The SoC reads the block's constraints as plain SDC, so each mode is read
# in a session of its own and written with every name resolved. The port
# budgets keep the register clock pin that they count from, as chosen on
# the slow corner's parasitics.
set mode   $::env(VIEWS_MODE)
set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
if {$mode ni {func shift}} {
  utl::error FLW 771 "VIEWS_MODE is $mode, expected func or shift."
}

# ---- Design -----------------------------------------------------------------

source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $views/${design}_ss.spef

# ---- Constraints ------------------------------------------------------------

# The tree is built once the clock port drives buffers only
set block [ord::get_db_block]
set clock_loads [[[$block findBTerm clk] getNet] getITerms]
set ::clock_tree_built [expr {[llength $clock_loads] > 0}]
foreach iterm $clock_loads {
  if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}

set ::env(SIGNOFF_MODE) $mode
source $::env(VIEWS_SDC)
read_spef $views/${design}_ss.spef
report_worst_slack -max
report_worst_slack -min

write_sdc -no_timestamp -digits 3 $views/${design}_$mode.sdc

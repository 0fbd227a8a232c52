# =============================================================================
# eco.tcl
# Hold and setup repair on the routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_input.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ---- Extracted parasitics ---------------------------------------------------

proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_corners $results/5_4_eco.spef
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---- Edits ------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

source $::env(AARE_SCRIPTS)/hold_chains.tcl
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -verbose
set chained [aare_hold_chains eco_hold 0 8]
utl::info FLW 771 "Hold chains in the ECO: $chained BUFx2"

# ---- Legalization -----------------------------------------------------------

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 772 "ECO cells new or resized: [llength $changed]"

# ---- Routing ----------------------------------------------------------------

set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::info FLW 773 "ECO nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# ---- Result -----------------------------------------------------------------

extract_corners $results/5_4_eco.spef
puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $results/5_4_eco.odb

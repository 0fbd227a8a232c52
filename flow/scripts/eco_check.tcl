# =============================================================================
# eco_check.tcl
# One check round of the ECO's released layout
# =============================================================================

# Round N reads round N-1's database. A round that routes again writes its
# own database and the word "again" to 5_route_eco_status.txt; a round
# with nothing to route, or the round after the last (AARE_ECO_CHECK_ROUNDS),
# finishes the stage: antennas, fill, 5_route_eco.odb and the timing after.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AARE_SCRIPTS)/eco_lib.tcl

# ---- Database of the round before ------------------------------------------

set round [expr {int($::env(AARE_ECO_ROUND))}]
set previous [expr {$round - 1}]
load_design 5_route_eco_round$previous.odb 5_route_eco_round0.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set status  $results/5_route_eco_status.txt
file delete $status

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set zone_file $results/5_route_eco_zone.txt
if {![file exists $zone_file] && ![design_is_routed -verbose]} {
  utl::error FLW 829 "5_route_eco_round$previous.odb has unrouted nets."
}

set violations_before [count_violations $reports/5_route_drc.rpt]
load_rerouted $results/5_route_eco_rerouted.txt
set moved_sinks  {}
set footprints   {}
set route_args   [eco_route_args]
set markers_left 0

# ---- Route left by DRT-1231 -------------------------------------------------

# A route that stopped on DRT-1231 in the session before runs here again
# with its zone, and the check follows in the next round
if {[file exists $zone_file]} {
  set in [open $zone_file]
  set eco_zone_next [eco_zone_boxes {} [read $in] 0]
  close $in
  file delete $zone_file
  route_and_check
  save_rerouted $results/5_route_eco_rerouted.txt
  write_db $results/5_route_eco_round$round.odb
  set out [open $status w]
  puts $out again
  close $out
  exit
}

# ---- Check ------------------------------------------------------------------

if {[check_round $round]} {
  save_rerouted $results/5_route_eco_rerouted.txt
  write_db $results/5_route_eco_round$round.odb
  set out [open $status w]
  puts $out again
  close $out
  exit
}

# ---- Antennas ---------------------------------------------------------------

# Rerouted nets can break antenna rules that the routed database met. The
# ECO may leave no more violating nets than it found.
set in [open $results/5_route_eco_antennas_before.txt]
set antennas_before [string trim [read $in]]
close $in
set eco_zone_next {}
set rounds 0
while {[check_antennas] > $antennas_before && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_and_check
  incr rounds
}
set antennas_after [check_antennas -report_file $reports/5_route_eco_antennas.log]
if {$antennas_after > $antennas_before} {
  utl::error FLW 812 "Antenna violations on $antennas_after nets after the ECO, $antennas_before before."
}

# ---- Fill -------------------------------------------------------------------

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# ---- Result -----------------------------------------------------------------

write_db $results/5_route_eco.odb
write_sdc -no_timestamp $results/5_route_eco.sdc

# ---- Timing after -----------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_route_eco.spef
read_corners $results/5_route_eco.spef
report_eco_timing after
report_check_types -max_slew -max_capacitance -max_fanout -violators

set out [open $status w]
puts $out done
close $out

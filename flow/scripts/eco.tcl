# =============================================================================
# eco.tcl
# Setup and hold repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AARE_SCRIPTS)/eco_lib.tcl

# ---- Routed database --------------------------------------------------------

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file delete $results/5_route_eco_status.txt

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

if {![design_is_routed -verbose]} {
  utl::error FLW 801 "5_route.odb has unrouted nets."
}
set antennas_before [check_antennas]

# The ECO may leave no more routing violations than the router did
set route_report $reports/5_route_drc.rpt
if {![file exists $route_report]} {
  utl::error FLW 813 "The router's report $route_report is missing."
}
set violations_before [count_violations $route_report]
utl::info FLW 814 "Routing violations before the ECO: $violations_before"

# ---- Timing before ----------------------------------------------------------

# Extraction rewrites the wires of the database that it reads (wire order,
# dropped patches), and the detailed router then broke connectivity on
# untouched nets (DRT-0206). The routed database is therefore extracted in
# a session of its own, and this one extracts only after writing its result.
set spef_before    $results/5_route_eco_before.spef
set extract_script $::env(OBJECTS_DIR)/5_route_eco_extract.tcl
set script [open $extract_script w]
puts $script [list read_db $results/5_route.odb]
puts $script [list define_process_corner -ext_model_index 0 X]
puts $script [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $script [list write_spef $spef_before]
close $script
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $extract_script >@ stdout 2>@ stderr

read_corners $spef_before
report_eco_timing before

# ---- Netlist snapshot -------------------------------------------------------

set footprints {}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# ---- Vt swaps ---------------------------------------------------------------

# A Vt swap keeps the cell's footprint and pins, so the routed wires stay as
# they are. Setup and hold are first repaired by swaps alone, and when they
# meet the margins, with no slew violator and no clock pin on a trunk, the
# stage writes the swapped database as its result and routes nothing. The
# parasitics read above then stay exact, so no check round follows. The
# held route below left spacing markers in run 29 that the router had not
# counted.
repair_timing -setup -setup_margin $::env(AARE_ECO_SETUP_MARGIN) -repair_tns 100 \
  -sequence vt_swap -skip_last_gasp -verbose
set guard $::env(AARE_ECO_VT_GUARD)
set vt_swaps [hold_vt_swaps {} $::env(AARE_ECO_HOLD_MARGIN) $guard 10]
incr vt_swaps [hold_vt_swaps [all_inputs -no_clocks] $::env(AARE_ECO_PORT_HOLD_MARGIN) $guard 10]
# Paths from the input ports end where the data path holds one buffer and
# perhaps a gate, both slow already: run 31's swaps left 5 of them at -3.0 ps
# here (-3.2 ps at sign-off). Such endpoints take their swaps at the capture
# side instead (eco_lib.tcl, capture_vt_swaps).
incr vt_swaps [capture_vt_swaps $::env(AARE_ECO_HOLD_MARGIN) $::env(AARE_ECO_PORT_HOLD_MARGIN) \
  $::env(AARE_ECO_SETUP_MARGIN) $::env(AARE_ECO_CAPTURE_LEVELS)]
report_eco_timing swaps
set trunk_pins [llength [trunk_sinks]]
set slew_pins  [llength [slew_violators]]
utl::info FLW 831 "Vt swaps for hold: $vt_swaps; clock pins on trunks: $trunk_pins; pins over their slew limit: $slew_pins"
# Without a route the swaps alone are the result, met or not, so that the
# route stays the router's own (record 31-route: the ECO's route left 62
# spacing markers beside the nets that it held)
set met [expr {[sta::worst_slack_cmd max] >= 0
               && [sta::worst_slack_cmd min] >= $::env(AARE_ECO_ROUTED_HOLD_MARGIN) * 1e-12
               && !$trunk_pins && !$slew_pins}]
if {$met || !$::env(AARE_ECO_ROUTE)} {
  if {$met} {
    utl::info FLW 832 "Vt swaps alone meet timing, so the stage routes nothing"
  } else {
    utl::warn FLW 833 [format "AARE_ECO_ROUTE is 0, so the stage keeps its Vt swaps alone: setup %s ps, hold %s ps, %d hold endpoints" \
      [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1] \
      [sta::endpoint_violation_count min]]
  }
  write_db $results/5_route_eco.odb
  write_sdc -no_timestamp $results/5_route_eco.sdc
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set out [open $results/5_route_eco_status.txt w]
  puts $out done
  close $out
  exit
}

# ---- Clock pins on trunks ---------------------------------------------------

# A register that the tree builder left on a trunk beside its leaf buffers
# sees the trunk's slew at its clock pin. In run 28 that was 99.4 ps at TT on
# u_rx_check.g_skid[0].entry[62], against sign-off's 60 ps, so such a pin
# moves to the nearest leaf before the repair, which then sees its new clock.
# Nets near the register are routed again, as near a changed cell.
utl::info FLW 818 "Clock pins moved from a trunk to a leaf: [move_trunk_sinks]"

# ---- Repair -----------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Setup moves that rebuild a net need its global route, which the routed
# database keeps incomplete (RSZ-0074, with -skip_buffering too). Setup is
# repaired by sizing, Vt swap and pin swap alone.
# A larger driver loads the net before it, so the sizing runs in rounds
set slew_buffers 0
set slew_buffered {}
for {set round 0} {$round < 4 && [llength [slew_violators]]} {incr round} {
  set sized [size_up_slew_drivers]
  utl::info FLW 815 "Slew round $round: $sized drivers sized up, [llength [slew_violators]] pins over their limit left"
  if {!$sized} break
}

repair_timing -setup -setup_margin $::env(AARE_ECO_SETUP_MARGIN) -repair_tns 100 \
  -sequence sizeup,swap,vt_swap -skip_last_gasp -verbose

# The margin is smaller than the earlier stages' margin, because the routed
# parasitics are final. With their 10 ps, run 27's ECO added 1,327 cells and
# touched 2,671 nets for 37 endpoints below zero, and its incremental route
# took 8 minutes for a tenth of its first iteration.
set hold_margin $::env(AARE_ECO_HOLD_MARGIN)
repair_timing -hold -hold_margin $hold_margin -verbose

# Hold repair can stop short on a pin (RSZ-0064), which then gets a chain
# of its own
set chained [aare_hold_chains eco_hold $hold_margin 8]
utl::info FLW 804 "Hold chains: $chained BUFx2"

# Sign-off read run 28's ECO (hold margin 3 ps) at -1.5 ps at FF, on 11
# paths from the host_tx ports and one from rst_n, where the stage itself
# read no port path below -0.2 ps. Paths from the input ports therefore get
# a margin of their own, larger than the rest. A margin of 6 ps everywhere
# added 420 cells, against 105 at 3 ps, and left 13,134 nets near them to
# the route, at about 20 minutes an iteration.
set port_chained [port_hold_chains $::env(AARE_ECO_PORT_HOLD_MARGIN) 8]
utl::info FLW 804 "Hold chains from the input ports: $port_chained BUFx2"

# ---- Legalization -----------------------------------------------------------

if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

# Cells that kept their footprint are locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [footprint [$inst getMaster]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Touched nets -----------------------------------------------------------

set added   0
set swapped 0
set moved   0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
utl::info FLW 805 "ECO cells: $added added, $swapped with a new master, $moved with a new footprint or place."

# insert_buffer keeps the wires of the nets that it changes, unlike the
# resizer, so they are removed here
set destroyed 0
dict for {name net} $touched {
  incr destroyed [destroy_wire $net]
}
utl::info FLW 806 "Touched nets: [dict size $touched], wires removed here: $destroyed"

# ---- Routing ----------------------------------------------------------------

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

complete_rules

set eco_rerouted  {}
set eco_zone_next [eco_zone [concat [changed_cells] $moved_sinks] [ord::microns_to_dbu $::env(AARE_ECO_ROUTE_MARGIN)]]
set route_args [eco_route_args]
route_and_check

# ---- First route's database --------------------------------------------------

# The router's second run in one session stopped on guides that it had read
# in its first run (DRT-0218 on the flow's gcd example), so the checks of
# the released layout run in sessions of their own (eco_check.tcl), started
# by the flow one after the other.
write_db $results/5_route_eco_round0.odb
write_sdc -no_timestamp $results/5_route_eco_round0.sdc
save_rerouted $results/5_route_eco_rerouted.txt
set out [open $results/5_route_eco_antennas_before.txt w]
puts $out $antennas_before
close $out
set out [open $results/5_route_eco_status.txt w]
puts $out again
close $out

# =============================================================================
# scan_swap.tcl
# Replace every DFFHQN flop by its SDFH scan twin
# =============================================================================

# swapMaster refuses SDFH for its extra SE and SI pins, so each flop is
# rebuilt under its own name with D, CLK and QN on the same nets. SE goes to
# scan_en at once, and SI stays open until the chains are stitched after
# global placement.

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} { utl::error FLW 721 "Port scan_en has no net." }

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { utl::error FLW 722 "No SDFHx${size}_ASAP7_75t_$flavour for $master." }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__replaced"
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  incr swapped
}

# ---- Leftover flops ---------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::warn FLW 723 "Flop [$inst getName] ([$master getName]) has no scan twin."
    incr plain
  }
}
utl::info FLW 724 "Swapped $swapped flops to SDFH, $plain flops left without scan."

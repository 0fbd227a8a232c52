# =============================================================================
# pins.tcl
# Block pins by edge, following the data flow
# =============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

set die_width [expr {[$die dx] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]

# ---- Ports by group ---------------------------------------------------------

set host  {}
set sec   {}
set reg   {}
set test  {}
set clock {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    host_*    { lappend host $name }
    sec_*     { lappend sec $name }
    reg_*     { lappend reg $name }
    scan_*    -
    test_mode -
    rst_n     { lappend test $name }
    clk       { lappend clock $name }
    default   { utl::error FLW 701 "Port $name has no planned edge." }
  }
}

# ---- North edge intervals ---------------------------------------------------

# The bank rows span the middle of the north edge. The register port sits
# over the east column beside aare_regs, the test ports over the west column,
# and the clock enters at the centre.
set bank_width  [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($micron)}]
set row_left    [expr {$core_left + $::env(AARE_WEST_COLUMN)}]
set row_right   [expr {$row_left + 8 * $bank_width + [tcl::mathop::+ {*}$::env(AARE_BANK_CHANNELS)]}]
set centre      [expr {$die_width / 2}]

set test_edge   [format "top:%.3f-%.3f" 1.0 [expr {$row_left - 1.0}]]
set reg_edge    [format "top:%.3f-%.3f" [expr {$row_right + 1.0}] [expr {$die_width - 1.0}]]
set clock_edge  [format "top:%.3f-%.3f" [expr {$centre - 0.5}] [expr {$centre + 0.5}]]

# ---- Constraints ------------------------------------------------------------

set_io_pin_constraint -pin_names $host  -region left:*
set_io_pin_constraint -pin_names $sec   -region right:*
set_io_pin_constraint -pin_names $reg   -region $reg_edge
set_io_pin_constraint -pin_names $test  -region $test_edge
set_io_pin_constraint -pin_names $clock -region $clock_edge

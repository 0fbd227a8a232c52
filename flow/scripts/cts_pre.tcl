# =============================================================================
# cts_pre.tcl
# Take the SRAM clock pins off the tree builder
# =============================================================================

# The tree builder would put all 23 macros on one macro tree, clocked well
# ahead of their bank-slice registers. Their clock pins are disconnected here
# and hung on the tree by cts_post.tcl.
global aare_sram_clocks
set aare_sram_clocks {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { utl::error FLW 751 "Macro [$inst getName] has no clock net." }
  dict set aare_sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 752 "Took [dict size $aare_sram_clocks] SRAM clock pins off the tree."

# ---- Clock wire estimate ----------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, and M5 has 19.
set_wire_rc -clock -layer M5

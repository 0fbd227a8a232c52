# =============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 block pins
# =============================================================================

# ---- Supplies ---------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- M7 strap offset --------------------------------------------------------

# M7 straps are 0.032 um wide, the only width that fits between reserved
# tracks. A VDD and VSS pair takes the two usable tracks of one group (centres
# x = 0.016 and 0.080 + 0.192 k from the die origin). The offset counts from
# the core edge to the centre of the first strap.
set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set core_left  [expr {[[$block getCoreArea] xMin] / double($micron)}]
set m7_group   0.192
set m7_track   0.016
set m7_first   [expr {$m7_track + ceil(($core_left + 1.0 - $m7_track) / $m7_group) * $m7_group}]
set m7_offset  [format %.3f [expr {$m7_first - $core_left}]]

# ---- Core grid --------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.40   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch 5.376  -offset $m7_offset -spacing 0.032
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 21.60  -offset 4.000 -spacing 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 21.504 -offset 4.000 -spacing 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 and between V7 cuts, and the default arrays
# stand 34 nm apart, so the cuts on the thin M7 straps are spread to 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- Macro grid -------------------------------------------------------------

# The core M5 straps cross the macros, which block M1 to M4 only, and drop
# onto the macros' M4 supply stripes.
set halo $::env(AARE_MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

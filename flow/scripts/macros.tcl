# =============================================================================
# macros.tcl
# Bank rows, link row and station tables by query
# =============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right  [expr {[$core xMax] / double($micron)}]
set core_top    [expr {[$core yMax] / double($micron)}]

# ---- Macros by master -------------------------------------------------------

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

# Generate loops put the bank or quad number in brackets in the instance
# path. The last bracketed number is the index of the macro.
proc index_of {inst} {
  set numbers [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
  if {![llength $numbers]} { return -1 }
  return [lindex $numbers end]
}

proc by_index {insts count what} {
  set indexed {}
  foreach inst $insts {
    set index [index_of $inst]
    if {$index < 0 || [dict exists $indexed $index]} {
      utl::error FLW 711 "No unique index for $what [$inst getName]."
    }
    dict set indexed $index $inst
  }
  if {[dict size $indexed] != $count} {
    utl::error FLW 712 "Found [dict size $indexed] ${what}s, expected $count."
  }
  set sorted {}
  foreach index [lsort -integer [dict keys $indexed]] { lappend sorted [dict get $indexed $index] }
  return $sorted
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set banks [by_index [macros_of fakeram_256x128] 16 bank]

set small   [macros_of fakeram7_256x32]
set queue   [lsearch -all -inline -glob $small {*queue*}]
if {[llength $queue] != 1} {
  set queue [lmap inst $small { if {[index_of $inst] < 0} { set inst } else continue }]
}
if {[llength $queue] != 1} { utl::error FLW 713 "No unique queue table among [llength $small] fakeram7_256x32." }
set links [by_index [lsearch -all -inline -not -exact $small [lindex $queue 0]] 4 "link bank"]

set stations [macros_of fakeram_256x64]
set receive  [lmap inst $stations { if {[string match -nocase {*rx*} [$inst getName]]} { set inst } else continue }]
set transmit [lmap inst $stations { if {![string match -nocase {*rx*} [$inst getName]]} { set inst } else continue }]
if {[llength $receive] != 1 || [llength $transmit] != 1} {
  utl::error FLW 714 "Cannot tell the transmit and receive station tables apart."
}

set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($micron)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($micron)}]
set link_width  [expr {[[[lindex $links 0] getMaster] getWidth] / double($micron)}]
set table_width [expr {[[[lindex $transmit 0] getMaster] getWidth] / double($micron)}]
set table_height [expr {[[[lindex $transmit 0] getMaster] getHeight] / double($micron)}]
set widths      $::env(AARE_BANK_CHANNELS)
if {[llength $widths] != 4} { utl::error FLW 716 "AARE_BANK_CHANNELS needs four channel widths." }

# ---- Bank rows --------------------------------------------------------------

# Banks 0 to 7 along the north edge and 8 to 15 along the south edge, both
# flush with the core. Each pair faces its pin channel (MY with pins east,
# R0 with pins west). Neighbouring pairs stand back to back.
set row_left [expr {$core_left + $::env(AARE_WEST_COLUMN)}]
set north_y  [expr {$core_top - $bank_height}]
set south_y  $core_bottom
set channels {}
set x $row_left
foreach channel $widths first_north {0 2 4 6} {
  lappend channels [expr {$x + $bank_width}]
  foreach row [list $north_y $south_y] first [list $first_north [expr {$first_north + 8}]] {
    place_at [lindex $banks $first]                 $x $row MY
    place_at [lindex $banks [expr {$first + 1}]] [expr {$x + $bank_width + $channel}] $row R0
  }
  set x [expr {$x + 2 * $bank_width + $channel}]
}

# ---- Link row ---------------------------------------------------------------

# The four link banks stand side by side as two facing pairs, each pair
# round a pin channel of AARE_LINK_CHANNEL, with the queue table back to
# back with the last link bank. The group is centred on the line where the
# two middle bank pairs stand back to back, so that the link read select,
# which chases a link entry into the next link address in one cycle, lies
# within about 30 um of every link bank's pins. Run 25 had the pairs in the
# two middle bank channels, 85 um from pin edge to pin edge, and its worst
# path was 68 um of unbuffered wire from link bank 0 (record
# 25-grt-link-mux). The gaps left on either side continue the two middle
# bank channels past the row. AARE_LINK_GAP leaves rows for M2 and M4
# below the link row, because the row blocks M1 to M4, and against the
# south row it left horizontal wires only M6 over its 42 um, where global
# routing stopped converging (run 19 record).
set link_y       [expr {$south_y + $bank_height + $::env(AARE_LINK_GAP)}]
set link_channel $::env(AARE_LINK_CHANNEL)
set group_width  [expr {5 * $link_width + 2 * $link_channel}]
set group_centre [expr {[lindex $channels 1] + [lindex $widths 1] + $bank_width}]
set x            [expr {$group_centre - $group_width / 2.0}]
foreach pair {0 1} {
  place_at [lindex $links [expr {2 * $pair}]]     $x $link_y MY
  place_at [lindex $links [expr {2 * $pair + 1}]] [expr {$x + $link_width + $link_channel}] $link_y R0
  set x [expr {$x + 2 * $link_width + $link_channel}]
}
place_at [lindex $queue 0] $x $link_y MY

# ---- Station tables ---------------------------------------------------------

# Stacked in the north-east corner with their pins facing west into the east
# column, next to the aggregator (transmit) and the receive checker. Where
# the two tables abut, runs 24 and 27 both ended the detailed route with one
# M4 spacing violation at the shared corner of their pin edges, so
# AARE_TABLE_GAP leaves a track row between them.
set table_x [expr {$core_right - $table_width}]
place_at [lindex $transmit 0] $table_x [expr {$core_top - $table_height}] R0
place_at [lindex $receive 0]  $table_x [expr {$core_top - 2 * $table_height - $::env(AARE_TABLE_GAP)}] R0

# ---- Keep-outs --------------------------------------------------------------

# Halos keep cells off the macro edges, for the macro grid's vias. A halo
# counts in the master's frame, with the pins on the west edge, and the row
# cut mirrors it with the macro. dbBox_create orders the corners of its
# rectangle, so the west side must not be the wider. The pin edge keeps 1 um
# because 2 um took rows from the pin channels, and setup at global route
# read -116.7 ps against -56.7 ps (run 21).
set halo      [expr {round($::env(AARE_MACRO_HALO) * $micron)}]
set pin_halo  [expr {round($::env(AARE_PIN_HALO) * $micron)}]
set back_halo [expr {round($::env(AARE_BACK_HALO) * $micron)}]
if {$pin_halo > $back_halo} {
  utl::error FLW 717 "pin halo $pin_halo wider than back halo $back_halo: dbBox_create would swap them"
}
foreach inst [concat $banks $links $queue $transmit $receive] {
  odb::dbBox_create $inst $pin_halo $halo $back_halo $halo
}

foreach inst [concat $banks $links $queue $transmit $receive] {
  set box [$inst getBBox]
  utl::info FLW 715 [format "%-60s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# =============================================================================
# abstract.tcl
# LEF abstract, netlist and pin order
# =============================================================================

set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK)

read_db $::env(VIEWS_ODB)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc um {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

# ---- Netlist ----------------------------------------------------------------

# Taps, fillers and decaps have no signal pins and stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v

# ---- Abstract ---------------------------------------------------------------

set full $work/${design}_full.lef
write_abstract_lef -bloat_occupied_layers $full

# ---- M7 obstruction by track ------------------------------------------------

# The abstract obstructs all of M7. It is redrawn as one strip of the track
# width on each of the block's own M7 tracks, so that the reserved tracks
# between them stay open. Separate minimum-width strips keep the ordinary
# spacing to a wire on a reserved track, where one merged shape would count
# as wide metal.
set m7     [[ord::get_db_tech] findLayer M7]
set half   [expr {[$m7 getWidth] / 2}]
set grid   [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  utl::error FLW 791 "The database has no M7 tracks."
}
set strips {}
foreach x [lsort -integer -unique [$grid getGridX]] {
  lappend strips "     RECT  [um [expr {$x - $half}]] [um [$die yMin]] [um [expr {$x + $half}]] [um [$die yMax]] ;"
}

set source [open $full r]
set lines [split [read -nonewline $source] "\n"]
close $source

set output  [open $views/$design.lef w]
set section ""
set skip    0
set written 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {$skip && [regexp {^\s*(RECT|POLYGON)\M} $line]} continue
  set skip 0
  puts $output $line
  if {$section eq "obs" && [regexp {^\s*LAYER\s+M7\s*;} $line]} {
    puts $output [join $strips "\n"]
    set skip 1
    incr written
  }
}
close $output
if {$written != 1} {
  utl::error FLW 792 "Found $written M7 obstructions in the abstract, expected one."
}
utl::info FLW 793 "M7 obstruction redrawn as [llength $strips] track strips."

# ---- Pin order --------------------------------------------------------------

# Offsets run from the die's lower left corner along the edge, to the pin's
# centre.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    utl::error FLW 794 "Pin [$bterm getName] has [llength $boxes] shapes, expected one."
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    lappend pins [list 0 west $y $bterm $box]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend pins [list 1 north $x $bterm $box]
  } elseif {[$box xMax] == [$die xMax]} {
    lappend pins [list 2 east $y $bterm $box]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend pins [list 3 south $x $bterm $box]
  } else {
    utl::error FLW 795 "Pin [$bterm getName] is on no die edge."
  }
}

set output [open $views/${design}_pins.csv w]
puts $output "pin,edge,offset_um,layer"
foreach pin [lsort -integer -index 0 [lsort -real -index 2 $pins]] {
  lassign $pin order edge offset bterm box
  puts $output "[$bterm getName],$edge,[um $offset],[[$box getTechLayer] getName]"
}
close $output
utl::info FLW 796 "Pin order of [llength $pins] pins written."

# =============================================================================
# reserved_tracks.tcl
# Routing blockages on the reserved M7 tracks
# =============================================================================

# One track-wide obstruction per reserved track (x = 0.144 + 0.192 k), so
# the usable tracks beside it keep the ordinary 0.032 um spacing.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set m7     [[ord::get_db_tech] findLayer M7]

set pitch  [expr {round(0.192 * $micron)}]
set centre [expr {round(0.144 * $micron)}]
set half   [expr {[$m7 getWidth] / 2}]

set count 0
for {set x $centre} {$x + $half <= [$die xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr count
}
utl::info FLW 741 "Blocked $count reserved M7 tracks."

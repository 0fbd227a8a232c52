# =============================================================================
# eco_hold.tcl
# Routed nets held fixed during the ECO's route
# =============================================================================

# The detailed router has no incremental mode: on a routed database it
# assigns tracks and rips up every net again, which costs a full route.
# Nets away from the changed cells are therefore made special for the
# route, with their shapes as special wiring that the router only avoids,
# and get their own wires and guides back afterwards.

# The path iterator below leaves out the router's patches (RECT entries),
# so the router does not see a held net's patches. Held with them (run 30's
# first attempt), the route read 2,286 violations after iteration 0 against
# 927 without, and twice stopped on DRT-1231 in iteration 2; the check
# rounds of eco_check.tcl find what the missing patches cause instead.

set eco_hold_bin 5000

proc eco_wire_shapes {wire} {
  set iterator [odb::new_dbWirePathItr]
  set path     [odb::new_dbWirePath]
  set step     [odb::new_dbWirePathShape]
  set shapes   {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      set box   [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$shape getViaXY] $box]
      } else {
        lappend shapes [list [$shape getTechLayer] {} $box]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $step
  return $shapes
}

# Boxes round the changed cells, filed by bin
proc eco_zone {insts margin} {
  set boxes {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  return [eco_zone_boxes {} $boxes $margin]
}

# Boxes (x1 y1 x2 y2 in database units) widened by the margin, added to a zone
proc eco_zone_boxes {zone boxes margin} {
  global eco_hold_bin
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    set y2 [expr {$y2 + $margin}]
    for {set i [expr {$x1 / $eco_hold_bin}]} {$i <= $x2 / $eco_hold_bin} {incr i} {
      for {set j [expr {$y1 / $eco_hold_bin}]} {$j <= $y2 / $eco_hold_bin} {incr j} {
        dict lappend zone $i,$j [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return $zone
}

proc eco_in_zone {zone box} {
  global eco_hold_bin
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $eco_hold_bin}]} {$i <= $x2 / $eco_hold_bin} {incr i} {
    for {set j [expr {$y1 / $eco_hold_bin}]} {$j <= $y2 / $eco_hold_bin} {incr j} {
      if {![dict exists $zone $i,$j]} continue
      foreach near [dict get $zone $i,$j] {
        lassign $near a b c d
        if {$x1 <= $c && $x2 >= $a && $y1 <= $d && $y2 >= $b} {
          return 1
        }
      }
    }
  }
  return 0
}

# Every net with a wire and no shape in the zone is held
proc eco_hold_nets {zone} {
  global eco_held
  set eco_held {}
  set block  [ord::get_db_block]
  set shapes 0
  set near   0

  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set list [eco_wire_shapes $wire]
    set hit 0
    foreach shape $list {
      if {[eco_in_zone $zone [lindex $shape 2]]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      incr near
      continue
    }

    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $list {
      lassign $shape object point box
      if {[llength $point]} {
        odb::dbSBox_create $swire $object {*}$point NONE
      } else {
        odb::dbSBox_create $swire $object {*}$box NONE
      }
    }
    incr shapes [llength $list]
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend eco_held [list $net $wire $guides]
  }

  # Access points left from the first route stop the router's write-back
  # (a crash in dbITerm::setAccessPoint), so the router makes them anew
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  utl::info FLW 820 "Held for the ECO's route: [llength $eco_held] nets, $shapes shapes; $near nets near a changed cell or marker are routed again."
}

proc eco_release_nets {} {
  global eco_held
  foreach held $eco_held {
    lassign $held net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $term
    }
  }
  utl::info FLW 821 "Released [llength $eco_held] held nets."
  set eco_held {}
}

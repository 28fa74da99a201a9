# Routing with a polygon die
#
# The detailed router models the part of the bounding box outside a polygon die as wide metal on
# every layer, flush with the die's inner edges. A pin that ends on such an edge, as abutment wants
# it, then touches that metal: the router reports a short and an end-of-line marker at every such
# pin, and no wire mends them. The floorplan plan allows a stage that cannot take the polygon to
# route on the bounding box with the cut-out carrying routing blockages on every layer. These
# procedures do that for the routed stages: the die becomes its bounding box, each cut-out
# rectangle becomes an obstruction on every routing layer, and on a pin's own layer the obstruction
# stands back from the pin by the clearance, so the pin meets no modelled metal. The neighbour's
# own wire continues each pin in the parent, and its other metal keeps that clearance from the pin
# (doc/integration.rst). Before the database is saved the polygon comes back and the obstructions
# go, and every routed shape is checked to lie inside the polygon.

# Rectangles of `rect` (x1 y1 x2 y2) that remain when `hole` is taken out
proc notch_subtract {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  set cx1 [expr {max($x1, $hx1)}]
  set cx2 [expr {min($x2, $hx2)}]
  if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set my1 [expr {max($y1, $hy1)}]
  set my2 [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} { lappend pieces [list $x1 $my1 $cx1 $my2] }
  if {$hx2 < $x2} { lappend pieces [list $cx2 $my1 $x2 $my2] }
  return $pieces
}

# Whether the point lies inside the rectilinear polygon (a list of {x y} points), by a ray to +x
proc notch_inside {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    if {$ax == $bx && $ax > $x && (($ay > $y) != ($by > $y))} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# The rectangles of the bounding box that lie outside the polygon, from the grid of its vertices
proc notch_cut_outs {points} {
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set cut_outs {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x1 [lindex $xs $i]
      set x2 [lindex $xs [expr {$i + 1}]]
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      if {![notch_inside $points [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]} {
        lappend cut_outs [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return $cut_outs
}

# Route on the bounding box: obstruct the cut-outs, with the clearance (um) around pins on them
proc notch_open {clearance} {
  global notch_saved
  set block [ord::get_db_block]
  set polygon [$block getDieAreaPolygon]
  set points [$polygon getPoints]
  set notch_saved [dict create points $points polygon $polygon obstructions {} cut_outs {}]
  if {[llength $points] <= 4} {
    puts "notch: the die is a rectangle, nothing to do"
    return
  }
  set cut_outs [notch_cut_outs $points]
  set gap [expr {round($clearance * [$block getDbUnitsPerMicron])}]

  # the pin boxes that touch a cut-out, by layer
  set holes [dict create]
  set pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || $layer eq ""} {
          continue
        }
        set bx1 [$box xMin]
        set by1 [$box yMin]
        set bx2 [$box xMax]
        set by2 [$box yMax]
        foreach cut $cut_outs {
          lassign $cut x1 y1 x2 y2
          if {$bx1 <= $x2 && $bx2 >= $x1 && $by1 <= $y2 && $by2 >= $y1} {
            dict lappend holes [$layer getName] \
              [list [expr {$bx1 - $gap}] [expr {$by1 - $gap}] [expr {$bx2 + $gap}] [expr {$by2 + $gap}]]
            incr pins
            break
          }
        }
      }
    }
  }

  # one obstruction for each piece of each cut-out on each routing layer
  set obstructions {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set pieces $cut_outs
    if {[dict exists $holes [$layer getName]]} {
      foreach hole [dict get $holes [$layer getName]] {
        set next {}
        foreach piece $pieces {
          lappend next {*}[notch_subtract $piece $hole]
        }
        set pieces $next
      }
    }
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
  }
  set die [$polygon getEnclosingRect]
  $block setDieArea $die
  dict set notch_saved obstructions $obstructions
  dict set notch_saved cut_outs $cut_outs
  puts [format "notch: die set to its bounding box, %d cut-out rectangles as %d obstructions, %d pin boxes kept %.3f um clear" \
    [llength $cut_outs] [llength $obstructions] $pins $clearance]
}

# Count the routed shapes (signal and supply wires) that reach into a cut-out's inside
proc notch_shapes_inside {cut_outs} {
  set block [ord::get_db_block]
  set found 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      set itr [odb::dbWireShapeItr]
      $itr begin $wire
      while {[$itr next $shape]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $net]
      }
    }
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      foreach cut $cut_outs {
        lassign $cut x1 y1 x2 y2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
          if {$found < 10} {
            puts "notch: error: a shape of [[lindex $box 4] getName] at ($bx1 $by1) ($bx2 $by2) reaches into the cut-out"
          }
          incr found
          break
        }
      }
    }
  }
  return $found
}

# Take the obstructions away, set the polygon again, and check that no routed shape left it
proc notch_close {} {
  global notch_saved
  set block [ord::get_db_block]
  if {![info exists notch_saved] || [llength [dict get $notch_saved points]] <= 4} {
    return
  }
  foreach obstruction [dict get $notch_saved obstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  $block setDieArea [dict get $notch_saved polygon]
  set points [[$block getDieAreaPolygon] getPoints]
  if {$points ne [dict get $notch_saved points]} {
    puts "notch: error: the die came back as $points"
    exit 1
  }
  set outside [notch_shapes_inside [dict get $notch_saved cut_outs]]
  if {$outside > 0} {
    puts "notch: error: $outside routed shapes reach outside the die"
    exit 1
  }
  puts "notch: the polygon die is back, [llength [dict get $notch_saved obstructions]] obstructions removed, no routed shape outside it"
}

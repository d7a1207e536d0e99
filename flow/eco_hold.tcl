# The router moves neighbouring wires and climbs to the upper layers when it routes on the
# whole design. Here every net outside the plan is special, with its wires as fixed shapes,
# so that only the touched nets are routed, on the ECO's layers. A box around the pin that a
# branch starts from is left clear, because the router does not enter a pin through the
# fixed shapes of its own net.
proc hold_wire {net {clear {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$clear ne {}} {
      lassign $clear x0 y0 x1 y1
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        continue
      }
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# Every net outside the list is made special, with its wires as fixed shapes
proc hold_others {block nets} {
  set planned {}
  foreach name $nets {
    dict set planned $name 1
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $planned [$net getName]]} continue
    hold_wire $net
    $net setSpecial
    incr held
  }
  return $held
}

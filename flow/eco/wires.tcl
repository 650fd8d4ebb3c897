# -----------------------------------------------------------------------------
# wires.tcl
# Wire shapes of a net, for the patch steps
# -----------------------------------------------------------------------------

# Wire of a net as {layer x0 y0 x1 y1} or {via name x y}
proc wire_shapes {net} {
  set found {}
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set origin [$via getBBox]
      lappend found [list via [$via getName] [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}]]
    } else {
      lappend found [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

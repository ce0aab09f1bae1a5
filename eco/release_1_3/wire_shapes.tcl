# ----------------------------------------------------------------------------
# wire_shapes.tcl  Shapes of a net's routed wire
# ----------------------------------------------------------------------------

set wire_path_itr [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set wire_step     [odb::dbWirePathShape]

# wire_shapes WIRE returns one item a shape, in the order that the database
# keeps them: "via VIA X Y" with the via object, or "wire LAYER X1 Y1 X2 Y2"
# with the layer object.
proc wire_shapes {wire} {
  set shapes {}
  $::wire_path_itr begin $wire
  while {[$::wire_path_itr getNextPath $::wire_path]} {
    while {[$::wire_path_itr getNextShape $::wire_step]} {
      set shape [$::wire_step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Shapes of a net's regular wiring: {wire LAYER xl yl xh yh} and {via VIA x y}
#
# The path iterator gives wires and vias but not the patches (RECT) that the router adds
# for minimum area, so those come from the decoder, placed at the point before them.

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x1 y1 x2 y2
      lappend shapes [list wire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

# Layer of a shape, a via by its upper layer
proc shape_layer {shape} {
  if {[lindex $shape 0] eq "via"} {
    return [[[lindex $shape 1] getTopLayer] getName]
  }
  return [[lindex $shape 1] getName]
}

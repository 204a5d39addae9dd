# WIRES OVER A REGION
# wire_over returns 1 when a wire of the net runs on the named layer inside or onto one of the boxes {x0 y0 x1 y1}
# (database units). It follows the wire as the router stored it: a path starts on a layer and a via moves it to the
# via's other layer.
proc wire_over {net layer_name boxes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq $layer_name} {
        set from [expr {$last eq "" ? $point : $last}]
        set x_low [expr {min([lindex $from 0], [lindex $point 0])}]
        set x_high [expr {max([lindex $from 0], [lindex $point 0])}]
        set y_low [expr {min([lindex $from 1], [lindex $point 1])}]
        set y_high [expr {max([lindex $from 1], [lindex $point 1])}]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x_high >= $x0 && $x_low <= $x1 && $y_high >= $y0 && $y_low <= $y1} {
            return 1
          }
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top ? $bottom : $top}]
      if {$layer eq $layer_name && $last ne ""} {
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[lindex $last 0] >= $x0 && [lindex $last 0] <= $x1 && [lindex $last 1] >= $y0 && [lindex $last 1] <= $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

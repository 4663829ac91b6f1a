# Kept wires that end on a pin at a gcell line
# The router cuts its wires at the edges of its work boxes and the cuts stay in the database,
# so a finished wire can end on its own pin shape on a gcell line, away from the pin's access
# point. Once wires are kept, the first router iterations open a box on every tile at offsets of
# 0, -2 and -5 gcells. The box beside such a line then holds the wire end but no access point,
# and the router stops with DRT-1231 (run ipt_bank_eco_1). An ECO routes those nets again too.

proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x0 y0
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      if { $orient in {MY R180} } {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if { $orient in {MX R180} } {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend boxes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] \
        [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $boxes
}

# Nets outside reroute whose kept wire ends on one of their pins at a gcell line, each with
# that pin
proc cut_wire_ends {block reroute} {
  set grid [$block getGCellGrid]
  set lines_x {}
  set lines_y {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set bottom_layer [[[ord::get_db_tech] findRoutingLayer 1] getName]
  set cut_ends {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]] } {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set points {}
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      } elseif { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
        set layer [[$decoder getLayer] getName]
      } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
        lappend points [list $layer {*}[$decoder getPoint]]
      } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
        lassign [$decoder getPoint] x y
        lappend points [list [[$via getBottomLayer] getName] $x $y]
        lappend points [list [[$via getTopLayer] getName] $x $y]
        set layer [[$decoder getLayer] getName]
      }
    }
    rename $decoder ""
    set points [lmap point [lsort -unique $points] {
      lassign $point layer x y
      if { $layer eq $bottom_layer || (![dict exists $lines_x $x] && ![dict exists $lines_y $y]) } {
        continue
      }
      set point
    }]
    if { ![llength $points] } {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x0 y0
      set access {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] x y
        lappend access [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
      }
      set boxes [pin_boxes $iterm]
      foreach point $points {
        lassign $point layer x y
        if { [lsearch -exact $access [list $x $y]] >= 0 } {
          continue
        }
        foreach box $boxes {
          lassign $box box_layer x1 y1 x2 y2
          if { $box_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
            dict set cut_ends [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  return $cut_ends
}

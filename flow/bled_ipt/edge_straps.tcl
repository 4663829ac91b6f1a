# Supply straps at the west and east edges
# The last M5 strap pair stands 42 nm inside the east edge, and the M4 landing pads of its
# via stacks sit beside the pass-through pins, so about 200 of those pins had no clean way in
# (detailed routing, run 9). We remove every supply shape that lies wholly within 0.6 um of
# either edge before detailed routing. The rails there stay joined to the next strap pair,
# 2.16 um further in.
set block [ord::get_db_block]
set die [$block getDieArea]
set reach [expr {int(0.6 * [$block getDbUnitsPerMicron])}]
set west_limit [expr {[$die xMin] + $reach}]
set east_limit [expr {[$die xMax] - $reach}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $west_limit || [$box xMin] >= $east_limit} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if {$removed == 0} {
  error "edge_straps: no supply shape found near the west or east edge"
}
puts "edge_straps: $removed supply shapes removed within 0.6 um of the west and east edges"

# M5 strap ends at the banks
# The band's M5 straps start just past the south banks' top edge, where the banks' pin wires
# leave on M5, and 16 metal spacing violations against those strap ends stayed through ten
# router iterations (run bled_ipt_route_5). Each strap end within 0.2 um of a bank edge is
# pulled back by 0.3 um where no via on M5 stands in that span.
set dbu [$block getDbUnitsPerMicron]
set near [expr {int(0.2 * $dbu)}]
set pull [expr {int(0.3 * $dbu)}]
set bank_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach edge [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] {
      if {$edge > [$die yMin] && $edge < [$die yMax]} {
        lappend bank_edges $edge
      }
    }
  }
}
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set vias {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {"M5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        lappend vias $box
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set bottom [$box yMin]
      set top [$box yMax]
      foreach edge $bank_edges {
        if {abs($bottom - $edge) <= $near} {
          set bottom [expr {$bottom + $pull}]
        }
        if {abs($top - $edge) <= $near} {
          set top [expr {$top - $pull}]
        }
      }
      if {$bottom == [$box yMin] && $top == [$box yMax]} {
        continue
      }
      set blocked 0
      foreach via $vias {
        if {[$via xMax] > [$box xMin] && [$via xMin] < [$box xMax] &&
            (([$via yMin] < $bottom && [$via yMax] > [$box yMin]) ||
             ([$via yMax] > $top && [$via yMin] < [$box yMax]))} {
          set blocked 1
          break
        }
      }
      if {$blocked || $top <= $bottom} {
        continue
      }
      set layer [$box getTechLayer]
      set left [$box xMin]
      set right [$box xMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $left $bottom $right $top $shape
      incr trimmed
    }
  }
}
puts "edge_straps: $trimmed M5 strap ends pulled back from the bank edges"

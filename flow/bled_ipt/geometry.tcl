# Top floorplan geometry, derived from the bank outline and the top's cell area

namespace eval fp {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set bank_master [$db findMaster ipt_bank]
  if {$bank_master eq "NULL"} {
    error "geometry: no LEF view of ipt_bank is loaded"
  }
  set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
  set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

  # Grid
  set site_width 0.054
  set row_height 0.27
  proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }

  # Columns
  # Four bank columns with three channels. Columns step by a whole number of M5 tracks, so
  # that place_macro keeps every copy's pins on track without widening a channel past 12 um.
  set track_pitch [expr {[[[$db getTech] findLayer M5] getPitch] / double($dbu)}]
  set column_pitch [expr {floor(($bank_width + 12.0) / $track_pitch + 1e-6) * $track_pitch}]
  set channel_width [expr {$column_pitch - $bank_width}]
  set bank_span [expr {4 * $bank_width + 3 * $channel_width}]

  # Outline
  # Once the floorplan exists its die is the reference. Before that, the die is the outline
  # frozen with the RTL: the two bank rows around a band of BAND_HEIGHT, 1.5 times as wide as
  # tall, with the end columns taking what the banks and channels leave. The band does not
  # follow the top's cell area, because the outline is a limit of the specification.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set die [$block getDieArea]
  if {[$die dx] > 0} {
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
  } else {
    # An even number of rows puts VSS rails on both edges, and the grid's south-edge vias are
    # copied from the north edge's (bumps.tcl).
    set die_height [snap_up [expr {2 * $bank_height + $::env(BAND_HEIGHT)}] [expr {2 * $row_height}]]
    set die_width [snap_up [expr {1.5 * $die_height}] $site_width]
  }
  set band_height [expr {$die_height - 2 * $bank_height}]
  set end_column [expr {($die_width - $bank_span) / 2.0}]
  if {$end_column < 10.0} {
    error "geometry: end columns of $end_column um leave no room for the pass-through stages"
  }

  # Band and bank slots
  set band_bottom $bank_height
  set band_top [expr {$die_height - $bank_height}]
  set die_center [expr {$die_width / 2.0}]
  proc bank_left {column} {
    variable end_column
    variable column_pitch
    variable track_pitch
    set first [expr {round($end_column / $track_pitch) * $track_pitch}]
    return [expr {$first + $column * $column_pitch}]
  }

  # Pass-through stages sit within 25 um of their pins. Their fences are 15 um wide, which
  # leaves room for the legalizer and for the pin's offset along the edge.
  set stage_fence [expr {min(15.0, $end_column)}]
}

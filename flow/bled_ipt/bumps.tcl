# After the grid: vias on the south-edge rail, and bump positions for the drop analysis

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# South-edge rail
# The VSS rail on the south edge is centred on the die edge. pdngen clips the via area to the
# core, so every via on that rail lands one nanometre off it, and pdngen drops them all
# (PDN-0195). The row-0 cells were then cut off from VSS. The north-edge rail is the same rail
# mirrored, with the same straps above it, and keeps its vias, so we copy those.
set ground [$block findNet VSS]
set south_rails {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box yMin] < [$die yMin]} {
      lappend south_rails [list [$box xMin] [$box xMax]]
    }
  }
}
set copied 0
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [lindex [$box getViaXY] 1] != [$die yMax]} {
      continue
    }
    set x [lindex [$box getViaXY] 0]
    foreach rail $south_rails {
      if {$x >= [lindex $rail 0] && $x <= [lindex $rail 1]} {
        odb::dbSBox_create $swire [$box getBlockVia] $x [$die yMin] STRIPE
        incr copied
        break
      }
    }
  }
}
if {[llength $south_rails] > 0 && $copied == 0} {
  error "bumps: the south-edge VSS rail got no via"
}
puts "bumps: $copied vias copied from the north-edge VSS rail to the south-edge one"

# Bump array
# Bumps stand at about 50 um pitch, VDD and VSS alternating in a checkerboard. The array
# follows the banks, which draw nine tenths of the current: two columns for each bank column,
# a quarter of the column pitch either side of the bank's middle, and rows a quarter of the
# distance between the two bank rows' middles apart, one row through each. Every bank's
# middle then lies halfway between a VDD and a VSS bump, 24.7 um from each.
set column_pitch [expr {$fp::column_pitch / 2.0}]
set row_pitch [expr {($fp::die_height - $fp::bank_height) / 4.0}]
set first_column [expr {fmod([fp::bank_left 0] + ($fp::bank_width - $column_pitch) / 2.0, $column_pitch)}]
set first_row [expr {fmod($fp::bank_height / 2.0, $row_pitch)}]

# Feeds
# A bump's pad is 16 um wide and joins every M9 strap of its net beneath it, so each of those
# straps is listed as a feed at the bump's centre.
set pad_half_width 8.0
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set bumps [open $::env(RESULTS_DIR)/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
set row 0
for {set y $first_row} {$y < $fp::die_height} {set y [expr {$y + $row_pitch}]} {
  set column 0
  for {set x $first_column} {$x < $fp::die_width} {set x [expr {$x + $column_pitch}]} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set feeds 0
    foreach center [lsort -real -unique [dict get $straps $net_name]] {
      if {abs($center - $x) <= $pad_half_width} {
        puts $bumps [format "%s,M9,%.3f,%.3f" $net_name $center $y]
        incr feeds
      }
    }
    if {$feeds == 0} {
      error "bumps: no $net_name strap under the bump at ([format %.3f $x], [format %.3f $y])"
    }
    incr column
  }
  incr row
}
close $bumps

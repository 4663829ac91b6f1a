# Bank pins on the south edge
# Every signal pin goes to the south edge between the two macro columns, which faces the top's
# central band once the bank is placed.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend names [$bterm getName]
  }
}

# The rows end at the macro halos, so their extent is the logic region. The pins take its
# whole width, or more about the centre where two tracks a pin on M3 and M5 need it.
set left_dbu {}
set right_dbu {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend left_dbu [$box xMin]
  lappend right_dbu [$box xMax]
}
if { ![llength $left_dbu] } {
  error "pins: the floorplan has no rows"
}
set left [expr {[tcl::mathfunc::min {*}$left_dbu] / $dbu}]
set right [expr {[tcl::mathfunc::max {*}$right_dbu] / $dbu}]
set needed [expr {1.25 * [llength $names] / (1 / (2 * 0.036) + 1 / (2 * 0.048))}]
if { $right - $left < $needed } {
  set middle [expr {($left + $right) / 2}]
  set left [expr {$middle - $needed / 2}]
  set right [expr {$middle + $needed / 2}]
}

# The clock pin takes the middle, where the tree's root buffer will stand beside it.
set names [lsearch -all -inline -not -exact $names clk]
set middle [expr {($left + $right) / 2}]
puts [format "Bank pins: %d on bottom:%.3f-%.3f, clk at %.3f" [llength $names] $left $right $middle]

# Pins where the top is placed against them
# The pin placer follows the cell placement, which moved 380 of 385 pins after an RTL change
# (run ipt_bank_eco_3), while the top is placed against the bank's abstract. Where pins.txt
# exists, each pin is placed at its shape there and fixed, and the pin placer places none.
set table [file join [file dirname [file normalize [info script]]] pins.txt]
if { [file exists $table] } {
  set tech [ord::get_db_tech]
  set fixed 0
  set channel [open $table]
  while { [gets $channel line] >= 0 } {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      error "pins: pin $name of pins.txt is not a bank pin"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr fixed
  }
  close $channel
  if { $fixed != [llength $names] + 1 } {
    error "pins: pins.txt fixes $fixed pins, the bank has [expr {[llength $names] + 1}]"
  }
  puts "Bank pins: $fixed fixed from pins.txt"
} else {
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]] \
    -pin_names clk
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left $right] -pin_names $names
}

# Fences off and pass-through repeaters into the channels

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] netlist.tcl]

namespace eval fp {
  set block [ord::get_db_block]

  # Fences
  # The fences have done their work once the global placer has spread the cells. They go
  # now, because the detailed placer keeps every later cell out of a fence it does not
  # belong to, and the resizer's and the clock tree's buffers must be free to stand in the
  # band as well as in the channels.
  set stage1_registers {}
  foreach inst [[$block findGroup pass_stage1] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend stage1_registers $inst
    }
  }
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }

  # Port registers released
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "channels: $released port registers released"

  # Pass-through repeaters
  # Each bit runs about 400 um from stage 1 to stage 2. A repeater in each of the three
  # channels, at the height of its stage 1 register, splits the run into spans of one bank
  # column, and keeps the resizer from dropping buffers over the banks. Each repeater drives
  # a span of about 100 um across a bank: as BUFx4 they took 130 to 230 ps each on global-route
  # parasitics and the run missed setup by 85 ps at SS (run bled_ipt_onepass_3), so they are
  # BUFx12f.
  set repeater BUFx12f_ASAP7_75t_L
  set count 0
  foreach inst $stage1_registers {
    set net [[lindex [register_chain $inst] 1] getName]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set column 0} {$column < 3} {incr column} {
      set x [expr {[bank_left $column] + $bank_width + $channel_width / 2.0}]
      set buffer [insert_buffer -buffer_cell $repeater -net $net -location [list $x $y] \
        -buffer_name pass_repeater_$column]
      set net [get_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
    }
    incr count
  }
  puts "channels: $count pass-through bits, [expr {3 * $count}] repeaters"

  # Port buffers
  # Output buffers once stood in the band as BUFx2 and drove up to 135 um of wire to their pins
  # on the south or north edge, over the 320 ps slew limit (up to 477 ps, run
  # bled_ipt_signoff_2). Moved to the channel end nearest the pin instead, they reached their
  # pins over the crowded lookup wires: 140 to 240 um routed for 40 to 60 um apart, with 260 to
  # 530 ps of slew at SS (run bled_ipt_onepass_1). Each output buffer now stays in the band, where
  # the global placer put it near its pin, as a BUFx12f, and the wire to the pin climbs straight
  # over the bank on the pin's own track: it is left to the router, as the input wires are.
  # The register port's inputs on the north edge reached their buffers in the band over 134 um
  # from the external driver (up to 439 ps of slew at SS, run bled_ipt_signoff_2), so their
  # buffers go to the end of the channel nearest the pin, spread over the last 20 um of the
  # channel, one every other row.
  set moved 0
  set upsized 0
  set stacked [dict create]
  foreach bterm [$block getBTerms] {
    if {[string match pt_*_data* [$bterm getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
        replace_cell [$inst getName] BUFx12f_ASAP7_75t_$flavour
        incr upsized
      }
      [$bterm getNet] setDoNotTouch 1
      continue
    } elseif {[$bterm getIoType] eq "INPUT" && $pin_y > $die_height / 2.0} {
      set sinks [loads [$bterm getNet]]
      set driver [expr {[llength $sinks] == 1 ? [lindex $sinks 0] : "NULL"}]
    } else {
      continue
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set best_x 0.0
    for {set column 0} {$column < 3} {incr column} {
      set x [expr {[bank_left $column] + $bank_width + $channel_width / 2.0}]
      if {$column == 0 || abs($x - $pin_x) < abs($best_x - $pin_x)} {
        set best_x $x
      }
    }
    set end [list $best_x [expr {$pin_y < $die_height / 2.0}]]
    dict incr stacked $end
    set offset [expr {1.0 + (([dict get $stacked $end] - 1) % 37) * 2 * $row_height}]
    if {$pin_y < $die_height / 2.0} {
      set y $offset
    } else {
      set y [expr {$die_height - $offset - $row_height}]
    }
    set inst [$driver getInst]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    $inst setLocation [expr {round(($best_x - $width / 2.0) * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
  }
  puts "channels: $upsized output buffers sized to x12 in the band, their pin wires left to the router"
  puts "channels: $moved input buffers moved to the channel ends"
}

# Port buffers and placement fences

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] netlist.tcl]

namespace eval fp {
  set block [ord::get_db_block]

  # Port buffers
  # Ports are buffered here, ahead of the placer, so that their buffers can join the fences.
  set_dont_use $::env(DONT_USE_CELLS)
  remove_buffers
  buffer_ports

  # The lookup and update buses cross a bank row from their pins to their port buffers in the
  # band, where no cell can stand. The resizer buffered those wires and legalization moved its buffers into
  # the channels, about 475 ps of detours on upd_cmd_data (run bled_ipt_onepass_1), so the
  # wires are left to the router as they are.
  set untouched 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(lk[01]_(req|rsp)|upd_(cmd|sts))_} [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 1
      incr untouched
    }
  }
  puts "fences: $untouched lookup and update input nets left to the router"

  # Fences
  # Every cell is fenced, so that the channels between bank columns stay free for the
  # repeaters and clock buffers that come later. Placement blockages in the channels would do
  # the same, but the global placer counts each blockage into every fence's fixed area, and the
  # fences then get a negative target density (GPL-0302, then GPL-0305).
  proc fence {name left bottom right top cells} {
    variable block
    variable dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
      $group addInst $inst
    }
    puts [format "fences: %s holds %d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $cells] \
      $left $bottom $right $top]
  }

  # The pass-through stages stand in the end columns with their port buffers. The inverters
  # that synthesis puts behind the stage 1 flops (they have QN only) go with stage 1, so that
  # the run across the banks starts at the west column.
  set stage1 {}
  set stage2 {}
  foreach bterm [$block getBTerms] {
    if {[string match pt_in_data* [$bterm getName]]} {
      set chain [port_chain $bterm]
      lappend stage1 {*}$chain {*}[lindex [register_chain [lindex $chain end]] 0]
    } elseif {[string match pt_out_data* [$bterm getName]]} {
      lappend stage2 {*}[port_chain $bterm]
    }
  }
  fence pass_stage1 0 0 $stage_fence $die_height $stage1
  fence pass_stage2 [expr {$die_width - $stage_fence}] 0 $die_width $die_height $stage2

  # Everything else stands in the band, on the rows that run the full band length. The rows
  # nearer the banks are cut by the macro halo except at the channel mouths, and a cell that
  # the placer left in that strip would be legalized into a channel.
  set band_low $band_top
  set band_high $band_bottom
  set middle [expr {round(([bank_left 0] + $bank_width / 2.0) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $middle && [$box xMax] > $middle
        && [$box yMin] >= $band_bottom * $dbu && [$box yMax] <= $band_top * $dbu} {
      set band_low [expr {min($band_low, [$box yMin] / double($dbu))}]
      set band_high [expr {max($band_high, [$box yMax] / double($dbu))}]
    }
  }
  if {$band_high <= $band_low} {
    error "fences: no rows in the band"
  }
  # Port registers
  # The lookup and update buses climb over a bank from their pins on the south edge and enter
  # the band right under them. A register that the placer leaves farther along the band spends
  # the port's 400 ps in repeaters (about 500 ps on upd_cmd_data in run bled_ipt_eco_4), so each
  # bus's registers stand in the band's bottom rows under its pins, in pin order, at half the
  # row's length. They are held there (FIRM) while the global placer spreads the rest, and
  # channels.tcl releases them. A control input that reaches more than four registers is left
  # to the placer.
  set bottom_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $middle && [$box xMax] > $middle && [$box yMin] >= round($band_low * $dbu)} {
      lappend bottom_rows [list [$box yMin] $row]
    }
  }
  set bottom_rows [lmap entry [lsort -integer -index 0 $bottom_rows] {lindex $entry 1}]
  set port_groups [dict create]
  set taken [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(lk[01]_(req|rsp)|upd_(cmd|sts))_} [$bterm getName] -> interface]} {
      continue
    }
    set registers [port_registers $bterm]
    if {[llength $registers] == 0 || [llength $registers] > 4} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach inst $registers {
      if {![dict exists $taken [$inst getName]]} {
        dict set taken [$inst getName] 1
        dict lappend port_groups $interface [list $pin_x $inst]
      }
    }
  }
  set site [expr {round($site_width * $dbu)}]
  dict for {interface entries} $port_groups {
    set entries [lsort -integer -index 0 $entries]
    set width 0
    foreach entry $entries {
      set width [expr {max($width, [[[lindex $entry 1] getMaster] getWidth])}]
    }
    set pitch [expr {2 * int(ceil($width / double($site))) * $site}]
    set low [lindex $entries 0 0]
    set high [lindex $entries end 0]
    set columns [expr {max(1, ($high - $low + $pitch) / $pitch)}]
    set rows [expr {int(ceil([llength $entries] / double($columns)))}]
    if {$rows > [llength $bottom_rows] / 4} {
      error "fences: $interface needs $rows rows of port registers"
    }
    set left [expr {($low + $high) / 2 - $columns * $pitch / 2}]
    set index 0
    foreach entry $entries {
      set row [lindex $bottom_rows [expr {$index % $rows}]]
      set origin [[$row getBBox] xMin]
      set x [expr {$origin + (($left + ($index / $rows) * $pitch - $origin) / $site) * $site}]
      set inst [lindex $entry 1]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr index
    }
    puts [format "fences: %s holds %d port registers in %d columns of %d rows from x %.2f um" \
      $interface [llength $entries] $columns $rows [expr {$left / double($dbu)}]]
  }

  set band_cells {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      lappend band_cells $inst
    }
  }
  fence band $end_column $band_low [expr {$die_width - $end_column}] $band_high $band_cells
}

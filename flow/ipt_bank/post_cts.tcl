# Clock root, gated branches and SRAM clock branch after the tree

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]

proc clock_buffer {block master name input output x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock root buffer at the pin
# The tree builder puts its root buffer amid the sinks, so the outside driver saw about 80 um of
# wire (80 ps at SS). The strongest clock buffer now stands at the pin and drives that wire. It
# goes in after the tree, because the tree builder skips a clock net that already has a buffer.
set strong ""
set small ""
foreach cell $::env(CTS_BUF_LIST) {
  if { ![regexp {^BUFx(\d+)_} $cell -> drive] } {
    continue
  }
  if { $strong eq "" || $drive > $strong_drive } {
    set strong $cell
    set strong_drive $drive
  }
  if { $small eq "" || $drive < $small_drive } {
    set small $cell
    set small_drive $drive
  }
}
set root_net [clock_net $block clk_root]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
clock_buffer $block $strong clk_root_buffer $clock_net $root_net $pin_x [$core yMin]
puts "Clock root: $strong beside the clk pin"

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend register_pins $pin
  }
}
set_propagated_clock [all_clocks]

# Gated branches brought up to the register mean
# The tree builder balances a clock gate's branch against the ungated registers coarsely, and
# the port registers behind the lookup, command and configuration gates came 30 to 50 ps ahead
# of the mean at SS. Their input paths lost that much, and so did the gates' enable checks.
# Each pass gives every branch whose registers arrive more than 8 ps early one more delay
# buffer ahead of its gate, until none is early. Late branches stay as they are.
proc branch_pins {net} {
  set pins {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^BUFx} $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        # odb escapes the brackets of bus bits in instance names, and the timer does not.
        lappend pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    lappend gates [list $inst [branch_pins [[$inst findITerm GCLK] getNet]]]
  }
}
set added 0
set delayed {}
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set target [mean_arrival $register_pins]
  set arrivals {}
  foreach pin $register_pins {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set early 0
  foreach gate $gates {
    lassign $gate inst pins
    set sum 0.0
    set count 0
    foreach pin $pins {
      if { [dict exists $arrivals $pin] } {
        set sum [expr {$sum + [dict get $arrivals $pin]}]
        incr count
      }
    }
    if { !$count || $target - $sum / $count <= 8.0 } {
      continue
    }
    set clock_input [$inst findITerm CLK]
    set feed [$clock_input getNet]
    set index [expr {[dict exists $delayed [$inst getName]] ? [dict get $delayed [$inst getName]] : 0}]
    set link [clock_net $block "[$inst getName]_clk_delay_$index"]
    $clock_input disconnect
    $clock_input connect $link
    lassign [$inst getLocation] x y
    clock_buffer $block $small "[$inst getName]_clk_delay_buffer_$index" $feed $link $x $y
    dict set delayed [$inst getName] [expr {$index + 1}]
    incr added
    incr early
  }
  if { !$early } {
    break
  }
}
estimate_parasitics -placement
set spread {}
foreach pin $register_pins {
  lappend spread [get_property $pin arrival_max_rise]
}
puts [format "Gated branches: %d delay buffers ahead of %d clock gates, register arrival %.1f to %.1f ps" \
  $added [dict size $delayed] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# SRAM clock branch
# The SRAM clock pins were off the net during CTS, because the tree builder gives macros a tree
# of their own and balances it coarsely against the registers. They now hang on a branch of
# the root net: one buffer beside each pin, fed by a trunk buffer in the middle of the logic,
# behind a chain of delay buffers at the root. The chain grows until the SRAMs' mean arrival
# meets the registers' mean. The branch loads only the root net, so the register skew stays.
set rows_left [[[lindex [$block getRows] 0] getBBox] xMin]
set rows_right [[[lindex [$block getRows] 0] getBBox] xMax]
foreach row [$block getRows] {
  set rows_left [expr {min($rows_left, [[$row getBBox] xMin])}]
  set rows_right [expr {max($rows_right, [[$row getBBox] xMax])}]
}
set trunk_net [clock_net $block clknet_sram_trunk]
set sram_pins {}
set count 0
foreach iterm $::detached_macro_clocks {
  set macro_box [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 > ([$macro_box xMin] + [$macro_box xMax]) / 2 ?
               $rows_left : $rows_right - [[[ord::get_db] findMaster $small] getWidth]}]
  set y [expr {min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - 2 * [[[ord::get_db] findMaster $small] getHeight])}]
  set net [clock_net $block clknet_sram_$count]
  $iterm connect $net
  clock_buffer $block $small clkbuf_sram_$count $trunk_net $net $x $y
  lappend sram_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr count
}
set chain_net [clock_net $block clknet_sram_chain_0]
clock_buffer $block $strong clkbuf_sram_trunk $chain_net $trunk_net \
  [expr {($rows_left + $rows_right) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
set height [[[ord::get_db] findMaster $small] getHeight]
clock_buffer $block $small clkbuf_sram_delay_0 $root_net $chain_net $pin_x [expr {[$core yMin] + $height}]

set sram_pins [get_pins $sram_pins]
set delays 1
while { 1 } {
  estimate_parasitics -placement
  set target [mean_arrival $register_pins]
  set arrival [mean_arrival $sram_pins]
  puts [format "SRAM clock: %d delay buffers, SRAM mean arrival %.1f ps, register mean %.1f ps" \
    $delays $arrival $target]
  if { $arrival >= $target - 10.0 || $delays >= 12 } {
    break
  }

  # One more delay buffer between the root net and the chain
  set head [$block findInst clkbuf_sram_delay_[expr {$delays - 1}]]
  set link [clock_net $block clknet_sram_chain_$delays]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $link
  clock_buffer $block $small clkbuf_sram_delay_$delays $root_net $link \
    $pin_x [expr {[$core yMin] + ($delays + 1) * $height}]
  incr delays
}

source [file join [file dirname [file normalize [info script]]] .. common post_cts.tcl]

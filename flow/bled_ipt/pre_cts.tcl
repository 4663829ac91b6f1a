# Clock trunk, band taps and clock gate drivers ahead of the tree builder

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_port [$block findBTerm clk]
if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
  error "pre_cts: bled_ipt has no connected clk port"
}
set clock_net [$clock_port getNet]

# Bank clock pins
# The tree builder would give the eight banks a macro tree of their own and balance it coarsely
# against the registers. Their pins leave the clock net here and come back after CTS on a
# branch of their own, driven early by the bank's insertion delay.
set ::detached_bank_clocks {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::detached_bank_clocks $iterm
  }
}
foreach iterm $::detached_bank_clocks {
  $iterm disconnect
}
if { [llength $::detached_bank_clocks] != 8 } {
  error "pre_cts: expected 8 bank clock pins on [$clock_net getName], found [llength $::detached_bank_clocks]"
}

# Strongest clock buffer
set trunk_master ""
foreach cell $::env(CTS_BUF_LIST) {
  if { [regexp {^BUFx(\d+)_} $cell -> drive] && ($trunk_master eq "" || $drive > $trunk_drive) } {
    set trunk_master $cell
    set trunk_drive $drive
  }
}
if { $trunk_master eq "" } {
  error "pre_cts: no BUFx cell in CTS_BUF_LIST"
}
set trunk_master [[ord::get_db] findMaster $trunk_master]

proc trunk_buffer {block master name input x y} {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Trunk
# The root buffer stands at the pin, a repeater halfway up the middle channel, and the band
# buffer at the centre of the band.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
set band_middle [expr {($fp::band_bottom + $fp::band_top) / 2.0}]
set sinks [$clock_net getITerms]
set root_net [trunk_buffer $block $trunk_master clk_root_buffer $clock_net $pin_x $fp::row_height]
set channel_net [trunk_buffer $block $trunk_master clk_channel_buffer $root_net \
  $fp::die_center [expr {$fp::band_bottom / 2.0}]]
set band_net [trunk_buffer $block $trunk_master clk_band_buffer $channel_net $fp::die_center $band_middle]

# Taps
# The band buffer drives one tap for each of eight slices of the band and one for each end
# column. Every register and clock gate goes to the tap of its slice, and a slice without
# sinks gets no tap. The tree builder then builds each tap's tree and balances them all.
set ::span_left [fp::bank_left 0]
set ::span_right [expr {[fp::bank_left 3] + $fp::bank_width}]
set ::slice_width [expr {($::span_right - $::span_left) / 8.0}]
proc tap_of {x} {
  if { $x < $::span_left } {
    return west_end
  }
  if { $x >= $::span_right } {
    return east_end
  }
  return [expr {min(7, int(($x - $::span_left) / $::slice_width))}]
}

set members {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  dict lappend members [tap_of [expr {$x / $::dbu}]] $iterm
}
set counts {}
dict for {tap iterms} $members {
  if { $tap eq "west_end" } {
    set x [expr {$fp::end_column / 2.0}]
  } elseif { $tap eq "east_end" } {
    set x [expr {$fp::die_width - $fp::end_column / 2.0}]
  } else {
    set x [expr {$::span_left + ($tap + 0.5) * $::slice_width}]
  }
  set tap_net [trunk_buffer $block $trunk_master clk_tap_$tap $band_net $x $band_middle]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend counts "$tap [llength $iterms]"
}
puts "Clock taps: [join $counts {, }]"

# Clock gate drivers
# An ICGx1 is too weak for the wire to its gated tree (150 to 200 ps of slew at SS on 10 to
# 13 fF), which made the gated branches the slowest, and the tree builder padded every other
# branch to them. Each gate gets a strong buffer beside it rather than a larger gate, so that
# the netlist keeps the wrapper's cell.
set drivers 0
foreach inst [$block getInsts] {
  if { ![regexp {^ICGx} [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set name clk_gate_driver_$drivers
  set feed [odb::dbNet_create $block ${name}_net]
  $feed setSigType CLOCK
  $output disconnect
  $output connect $feed
  set driver [odb::dbInst_create $block $trunk_master $name]
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $gated
  $driver setLocation {*}[$inst getLocation]
  $driver setPlacementStatus PLACED
  incr drivers
}
puts "Clock gates: $drivers drivers"

# Bank clock branch, clock leaves and balance after the tree

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set pin_y [expr {round(($fp::bank_height - 2 * $fp::row_height) * $dbu)}]

proc clock_buffer {block master name input output x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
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

# One more delay buffer at the head of a chain that hangs on the root net
proc lengthen_chain {block chain master x y} {
  set index 0
  while { [$block findInst ${chain}_delay_$index] ne "NULL" } {
    incr index
  }
  set head [$block findInst ${chain}_delay_[expr {$index - 1}]]
  set feed [[$head findITerm A] getNet]
  set link [clock_net $block ${chain}_link_$index]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $link
  clock_buffer $block $master ${chain}_delay_$index $feed $link $x $y
}

# One more delay buffer between the root net and the register trunk
proc delay_registers {block root_net master x y} {
  set index 0
  while { [$block findInst clk_registers_delay_$index] ne "NULL" } {
    incr index
  }
  set net [clock_net $block clk_registers_$index]
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] || [string match clk_banks_delay_* [[$iterm getInst] getName]] } {
      continue
    }
    $iterm disconnect
    $iterm connect $net
  }
  clock_buffer $block $master clk_registers_delay_$index $root_net $net $x $y
}

# Buffers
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
set small_height [[[ord::get_db] findMaster $small] getHeight]

# Bank insertion delay
# The slow view gives the shortest and longest clock path inside the bank. We take their
# mean for the bank's registers.
set view [open $::env(BANK_SLOW_VIEW) r]
set text [read $view]
close $view
if { ![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_block] } {
  error "post_cts: no clk pin in $::env(BANK_SLOW_VIEW)"
}
if { ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_block -> shortest] ||
     ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_block -> longest] } {
  error "post_cts: no clock tree path figures for clk in $::env(BANK_SLOW_VIEW)"
}
set bank_insertion [expr {($shortest + $longest) / 2.0}]
puts [format "Bank clock: insertion %.1f to %.1f ps in the slow view, %.1f ps taken" $shortest $longest $bank_insertion]

# Clock root
# The root buffer that pre_cts placed at the pin drives the trunk up the middle channel. The
# bank branch hangs on its net beside the trunk, and either side can be made later by a
# buffer at its head.
set root_buffer [$block findInst clk_root_buffer]
if { $root_buffer eq "NULL" } {
  error "post_cts: no clk_root_buffer, which pre_cts places at the pin"
}
set root_net [[$root_buffer findITerm Y] getNet]

# Bank clock branch
# A trunk buffer in the middle of the band feeds a spine buffer in each half, and each spine
# a leaf buffer beside the four clock pins of its half, at the band's edge.
set band_middle [expr {($fp::band_bottom + $fp::band_top) / 2.0 * $dbu}]
set trunk_net [clock_net $block clk_banks_trunk]
set chain_head [clock_net $block clk_banks_head]
clock_buffer $block $strong clk_banks_delay_0 $root_net $chain_head $pin_x [expr {$pin_y - $small_height}]
clock_buffer $block $strong clk_banks_trunk_buffer $chain_head $trunk_net [expr {$fp::die_center * $dbu}] $band_middle

set bank_pins {}
foreach side {west east} {
  set spine_net [clock_net $block clk_banks_$side]
  set members {}
  foreach iterm $::detached_bank_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if { ($side eq "west") == ($x < $fp::die_center * $dbu) } {
      lappend members $iterm
    }
  }
  if { [llength $members] != 4 } {
    error "post_cts: expected 4 bank clock pins in the $side half, found [llength $members]"
  }
  set sum_x 0
  foreach iterm $members {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
  }
  clock_buffer $block $strong clk_banks_${side}_buffer $trunk_net $spine_net [expr {$sum_x / 4.0}] $band_middle

  foreach iterm $members {
    set bank [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] < $band_middle ? [$box yMax] + $small_height : [$box yMin] - 2 * $small_height}]
    set leaf_net [clock_net $block clk_${bank}]
    $iterm connect $leaf_net
    clock_buffer $block $strong clk_${bank}_buffer $spine_net $leaf_net $x $y
    lappend bank_pins "$bank/[[$iterm getMTerm] getName]"
  }
}
set bank_pins [get_pins $bank_pins]

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_name $clock]
  }
  if { [get_property [get_cells -of_objects $pin] ref_name] ne "ipt_bank" && "clk" in $clock_names } {
    lappend register_pins $pin
  }
}
if { ![llength $register_pins] } {
  error "post_cts: no top registers on clk"
}
set_propagated_clock [all_clocks]

# Clock nets over the slew limit
# Gated nets whose registers the placer spread over 100 um and more, and the tall clusters of
# the end columns, left wires long enough to pass 60 ps of slew at the clock pins. A leaf net
# whose worst pin is over 50 ps at the slow corner is split along its longer side, and the far
# half gets a copy of its buffer on the same parent net, so that both halves keep the same
# number of levels. The 10 ps below the typical-corner limit are kept for routed wires.
proc leaf_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

set leaf_slew_limit 50.0
set split_count 0
while { [$block findInst clk_leaf_split_$split_count] ne "NULL" } {
  incr split_count
}
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set splits {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]
         || [regexp {^clk_(root|channel|band|banks)_} [[$driver getInst] getName]] } {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set loads {}
        break
      }
      if { [[$iterm getMTerm] getName] ne "CLK" } {
        # The tree builder's dummy loads stay with the original buffer.
        set output [[$iterm getInst] findITerm Y]
        if { $output eq "NULL" } {
          set loads {}
          break
        }
        if { [$output getNet] eq "NULL" } {
          continue
        }
        # A net that feeds further buffers is no leaf. Splitting such nets hung taps behind
        # chains of copies (run 11: clk_tap_6 four buffers below the band's tree).
        set loads {}
        break
      }
      lappend loads $iterm
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if { [llength $loads] >= 2 && $worst > $leaf_slew_limit } {
      lappend splits [list $net $driver $loads]
    }
  }
  if { ![llength $splits] } {
    break
  }
  foreach split $splits {
    lassign $split net driver loads
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set ordered [lsort -integer -command [list apply {{index a b} {
      expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
    }} $index] $loads]
    set half [expr {[llength $ordered] / 2}]
    set near [lrange $ordered 0 [expr {$half - 1}]]
    set far [lrange $ordered $half end]
    set copy_net [clock_net $block clk_leaf_split_${split_count}_net]
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clk_leaf_split_$split_count]
    [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[leaf_centroid $far]
    $copy setPlacementStatus PLACED
    incr split_count
  }
  puts "Clock leaves: pass $pass split [llength $splits] nets"
}


# Balance
# The banks' registers should see the clock when the top's registers do, on the mean. Each
# round lengthens the chain of the side that is early by one buffer.
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_arrival $register_pins]
  set bank_mean [expr {[mean_arrival $bank_pins] + $bank_insertion}]
  puts [format "Bank clock: round %d, bank registers %.1f ps, top registers %.1f ps" \
    $round $bank_mean $register_mean]
  if { abs($bank_mean - $register_mean) <= 20.0 } {
    break
  }
  if { $bank_mean < $register_mean } {
    lengthen_chain $block clk_banks $small $pin_x [expr {$pin_y - (2 + $round) * $small_height}]
  } else {
    delay_registers $block $root_net $small $pin_x [expr {(3 + $round) * $small_height}]
  }
}
set spread {}
foreach pin $bank_pins {
  lappend spread [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts "Bank clock: pin arrivals [join $spread {, }]"

# Branch balance
# The tree builder builds each tap's and each gate's tree on its own and leaves them far apart
# (run 11: lookup port 0's registers from -74 to +137 ps of the register mean under placement
# estimates). Inner nets that the leaf splits loaded with more than eight buffers first get a
# level of their own, because their routed wires came out 120 to 200 ps slower than the
# estimate (run bled_ipt_eco_1). Each branch then moves towards its registers' bounds, and the
# bank branch follows the register mean.
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
eco_clock::fan_out [eco_clock::slow_inner_nets 0.0 9] 8
set balance_pins [concat [eco_clock::register_pins] $bank_pins]
eco_clock::take_baseline $balance_pins
eco_clock::balance_branches [eco_clock::register_bounds 40.0]
eco_clock::balance_bank_branch
estimate_parasitics -placement
set spread {}
foreach pin $bank_pins {
  lappend spread [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts "Bank clock: pin arrivals after the balance [join $spread {, }]"

# Long nets
# Global routing found 838 nets over the slew limit that the placement estimate had passed,
# and buffering them there took 14 minutes (run 11). They are buffered here with a wider margin.
repair_design -slew_margin 30 -cap_margin 20 -verbose

source [file join [file dirname [file normalize [info script]]] .. common post_cts.tcl]

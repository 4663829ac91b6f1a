# Clock root and bank clock branch after the tree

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

# Clock root buffer at the pin
# It drives the wire up the middle channel, and the register tree and the bank branch hang on
# it in parallel. Each starts with a delay chain, so that either can be moved later than the
# other.
set root_net [clock_net $block clk_root]
set register_head [clock_net $block clk_registers]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $register_head
}
clock_buffer $block $strong clk_root_buffer $clock_net $root_net $pin_x [expr {$small_height}]
clock_buffer $block $small clk_registers_delay_0 $root_net $register_head $pin_x $pin_y

# Bank clock branch
# A trunk buffer in the middle of the band feeds a spine buffer in each half, and each spine
# a leaf buffer beside the four clock pins of its half, at the band's edge.
set band_middle [expr {($fp::band_bottom + $fp::band_top) / 2.0 * $dbu}]
set trunk_net [clock_net $block clk_banks_trunk]
set chain_head [clock_net $block clk_banks_head]
clock_buffer $block $small clk_banks_delay_0 $root_net $chain_head $pin_x [expr {$pin_y - $small_height}]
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
    clock_buffer $block $small clk_${bank}_buffer $spine_net $leaf_net $x $y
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

# Balance
# The banks' registers should see the clock when the top's registers do, on the mean. Each
# round lengthens the chain of the side that is early by one buffer.
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_arrival $register_pins]
  set bank_mean [expr {[mean_arrival $bank_pins] + $bank_insertion}]
  puts [format "Bank clock: round %d, bank registers %.1f ps, top registers %.1f ps" \
    $round $bank_mean $register_mean]
  if { abs($bank_mean - $register_mean) <= 12.0 } {
    break
  }
  if { $bank_mean < $register_mean } {
    lengthen_chain $block clk_banks $small $pin_x [expr {$pin_y - (2 + $round) * $small_height}]
  } else {
    lengthen_chain $block clk_registers $small $pin_x [expr {$pin_y + (1 + $round) * $small_height}]
  }
}
set spread {}
foreach pin $bank_pins {
  lappend spread [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts "Bank clock: pin arrivals [join $spread {, }]"

source [file join [file dirname [file normalize [info script]]] .. common post_cts.tcl]

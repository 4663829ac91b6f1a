# Scan chain stitching by location for the top
# This must run after channels.tcl, whose pass-through walk needs each stage 1 register to
# drive its inverter alone.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chain_count $::env(TOP_SCAN_CHAINS)
if { $chain_count < 2 } {
  error "scan_stitch: TOP_SCAN_CHAINS = $chain_count leaves no chain for one of the two clocks"
}

# Chain ports
# The top's chains take the last TOP_SCAN_CHAINS bits of scan_in and scan_out, and the banks'
# bits below them stay as they are. The last bit takes the mgmt_clk flops.
set port_count 0
while { [$block findBTerm "scan_in\[$port_count\]"] ne "NULL" } {
  incr port_count
}
set first_port [expr {$port_count - $chain_count}]
if { $first_port < 0 } {
  error "scan_stitch: bled_ipt has $port_count scan inputs for $chain_count top chains"
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction } {
      return $iterm
    }
  }
  error "scan_stitch: buffer [$inst getName] has no $direction pin"
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net that a chain's first SI joins: the port's own net, or the output of its port buffers.
# Nothing else may read it, because the RTL leaves the top's scan inputs unread.
proc chain_input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  while { 1 } {
    set loads [signal_loads $net]
    if { ![llength $loads] } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { [llength $loads] > 1 || ![is_buffer $inst] } {
      error "scan_stitch: $name is already read by [$inst getName]"
    }
    set net [[buffer_pin $inst OUTPUT] getNet]
    if { $net eq "NULL" } {
      error "scan_stitch: port buffer [$inst getName] of $name drives nothing"
    }
  }
}

# The pin that a chain's last QN must drive: the port itself, or the input of its port buffers.
# Its tie-low cell goes, with the net that joined them.
proc chain_output_sink {block name} {
  set sink [$block findBTerm $name]
  set net [$sink getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "scan_stitch: $name is not driven"
    }
    set inst [$driver getInst]
    if { [regexp {^TIELO} [[$inst getMaster] getName]] } {
      $sink disconnect
      if { ![llength [signal_loads $net]] && ![llength [$net getBTerms]] } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      return $sink
    }
    if { ![is_buffer $inst] || [llength [signal_loads $net]] + [llength [$net getBTerms]] != 1 } {
      error "scan_stitch: $name is driven by [$inst getName], not by a tie-low cell"
    }
    set sink [buffer_pin $inst INPUT]
    set net [$sink getNet]
  }
  error "scan_stitch: $name is not tied low"
}

# Clock domains
# Before the tree, a flop's clock net comes from a port, a clock gate or a buffer. Anything
# else, an inverter included, would need a chain of its own.
proc clock_port {net} {
  set start [$net getName]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "scan_stitch: clock net $start has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICGx} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [[buffer_pin $inst INPUT] getNet]
    } else {
      error "scan_stitch: clock net $start passes $master [$inst getName]"
    }
    if { $net eq "NULL" } {
      error "scan_stitch: clock input of [$inst getName] is open"
    }
  }
  error "scan_stitch: clock net $start is deeper than 16 cells"
}

# Scan flops, their places and domains
set domains [dict create clk {} mgmt_clk {}]
set roots [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan_stitch: [$inst getName] is not placed"
  }
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  set clock [[$inst findITerm CLK] getNet]
  if { $clock eq "NULL" } {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set clock_name [$clock getName]
  if { ![dict exists $roots $clock_name] } {
    dict set roots $clock_name [clock_port $clock]
  }
  set port [dict get $roots $clock_name]
  if { ![dict exists $domains $port] } {
    error "scan_stitch: [$inst getName] is clocked from port $port"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2}] $clock_name]
}
set clk_chains [expr {$chain_count - 1}]
if { [llength [dict get $domains clk]] < $clk_chains || ![llength [dict get $domains mgmt_clk]] } {
  error "scan_stitch: [llength [dict get $domains clk]] clk and [llength [dict get $domains mgmt_clk]] mgmt_clk scan flops for $chain_count chains"
}

# One group's flops as a serpentine, in lanes along its longer side
proc serpentine {members lane reverse} {
  set xs {}
  set ys {}
  foreach entry $members {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] } {
    set along 1
    set across 2
    set low [lindex $ys 0]
  } else {
    set along 2
    set across 1
    set low [lindex $xs 0]
  }
  set lanes [dict create]
  foreach entry $members {
    dict lappend lanes [expr {([lindex $entry $across] - $low) / $lane}] $entry
  }
  set order {}
  set direction increasing
  foreach index [lsort -integer [dict keys $lanes]] {
    lappend order {*}[lsort -integer -$direction -index $along [dict get $lanes $index]]
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
  }
  return [expr {$reverse ? [lreverse $order] : $order}]
}

# Order
# Each domain's flops are cut into strips of equal count, west to east. Within a strip the
# chain takes one clock net (one clock gate, or the ungated clock) at a time, west to east by
# the group's mean place, so that neighbours on a chain share a branch of the tree. Groups run
# as serpentines in 5 um lanes, because a group sorted on one axis alone zigzags over the full
# band height at every step.
set lane [expr {5 * $dbu}]
set chains {}
foreach {domain count} [list clk $clk_chains mgmt_clk 1] {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  set flop_count [llength $flops]
  set first 0
  for {set c 0} {$c < $count} {incr c} {
    set last [expr {($c + 1) * $flop_count / $count - 1}]
    set groups [dict create]
    foreach entry [lrange $flops $first $last] {
      dict lappend groups [lindex $entry 3] $entry
    }
    set order {}
    dict for {clock members} $groups {
      set sum 0
      foreach entry $members {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      lappend order [list $clock [expr {$sum / [llength $members]}]]
    }
    set chain {}
    set reverse 0
    foreach group [lsort -integer -index 1 $order] {
      lappend chain {*}[serpentine [dict get $groups [lindex $group 0]] $lane $reverse]
      set reverse [expr {!$reverse}]
    }

    # Chain end
    # The path from the last QN to scan_out is timed at the functional clock, with the port's
    # budget. A strip can end on a pass-through register at the far edge of the die, about
    # 400 um of wire from the pin, so the flop nearest the pin ends the chain. A flop that
    # already drives a port can't end it, since scan_out would share its net.
    set pin [[$block findBTerm "scan_out\[[expr {$first_port + [llength $chains]}]\]"] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set end -1
    set best 0
    for {set index 0} {$index < [llength $chain]} {incr index} {
      lassign [lindex $chain $index] inst x y
      set net [[$inst findITerm QN] getNet]
      if { $net ne "NULL" && [llength [$net getBTerms]] } {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $end < 0 || $distance < $best } {
        set end $index
        set best $distance
      }
    }
    if { $end < 0 } {
      error "scan_stitch: every flop of a $domain chain drives a port"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    puts [format "Scan stitch: chain %d ends %.1f um from its scan_out pin" \
      [expr {$first_port + [llength $chains]}] [expr {double($best) / $dbu}]]
    lappend chains [list $domain $chain]
    set first [expr {$last + 1}]
  }
}

# Stitch
# SDFH has only QN, so each SI takes the previous flop's inverted state and every chain inverts
# once a flop. A bit shifted in comes out of a chain of length L inverted when L is odd.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set port $first_port
foreach entry $chains {
  lassign $entry domain chain
  set previous [chain_input_net $block "scan_in\[$port\]"]
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  [chain_output_sink $block "scan_out\[$port\]"] connect $previous

  puts $record "chain $port scan_in\[$port\] scan_out\[$port\] [llength $chain]"
  foreach flop $chain {
    puts $record [[lindex $flop 0] getName]
  }
  puts [format "Scan stitch: chain %d on %s, %d flops" $port $domain [llength $chain]]
  incr port
}
close $record
puts "Scan stitch: [llength [dict get $domains clk]] clk and [llength [dict get $domains mgmt_clk]] mgmt_clk flops in $chain_count chains, order in $::env(RESULTS_DIR)/scan_chains.txt"

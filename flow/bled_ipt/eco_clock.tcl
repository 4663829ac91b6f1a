# Clock balance of the top, sourced by clock_balance.tcl at the tree stage and in the post-route
# ECO (route_eco.tcl); first written for the post-route rounds of run 11 (runs bled_ipt_eco_1 to 4)
# Three adjustments on the extracted parasitics of the finished top, each made where the tree
# is measured to be off, ahead of the ECO's timing repair:
#  - the bank branch follows the banks' current insertion delay,
#  - branches of port registers that stand apart from the register mean move towards it,
#  - clock leaves with slow edges at their registers are split.
# Clock nets that change lose their wires with the ECO's other changed nets and are routed again.

namespace eval eco_clock {
  variable block [ord::get_db_block]
  variable dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Clock buffers from the cell list: the strongest and the smallest
  variable strong ""
  variable small ""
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
  if { $strong eq "" } {
    error "eco_clock: no BUFx cell in CTS_BUF_LIST"
  }

  # Register clock pins of clk at the top, banks aside
  proc register_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set clock_names {}
      foreach clock [get_property $pin clocks] {
        lappend clock_names [get_name $clock]
      }
      if { [get_property [get_cells -of_objects $pin] ref_name] ne "ipt_bank" && "clk" in $clock_names } {
        lappend pins $pin
      }
    }
    if { ![llength $pins] } {
      error "eco_clock: no top registers on clk"
    }
    return $pins
  }

  proc timer_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
      error "eco_clock: no clock arrival at [get_full_name $pin]"
    }
    return $value
  }

  # Arrivals
  # A net whose pins change keeps its extracted network without the new pin, and the timer then
  # reads the new pin as if it stood at the driver. The arrivals of the extracted top are
  # therefore taken once, before any change, and each change is judged by its effect under
  # placement parasitics, in which every net is estimated alike: an arrival is the extracted
  # one plus the estimated change since.
  variable extracted
  variable estimated
  array set extracted {}
  array set estimated {}
  proc take_baseline {pins} {
    variable extracted
    variable estimated
    foreach pin $pins {
      set extracted([get_full_name $pin]) [timer_arrival $pin]
    }
    estimate_parasitics -placement
    foreach pin $pins {
      set estimated([get_full_name $pin]) [timer_arrival $pin]
    }
  }

  proc arrival {pin} {
    variable extracted
    variable estimated
    set name [get_full_name $pin]
    return [expr {$extracted($name) + [timer_arrival $pin] - $estimated($name)}]
  }

  proc mean {values} {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
  }

  # Registers on the func mode's port paths: the first registers after each input and the last
  # before each output, through combinational cells. Clock, reset and test ports are left out,
  # because func holds or cuts them; the banks end a search.
  proc port_registers {} {
    variable block
    set skipped {clk mgmt_clk rst_n mgmt_rst_n test_mode scan_en scan_in scan_out}
    set registers {}
    foreach direction {INPUT OUTPUT} {
      set front {}
      foreach bterm [$block getBTerms] {
        if { [$bterm getIoType] eq $direction && [regsub {\[.*} [$bterm getName] {}] ni $skipped
             && [$bterm getNet] ne "NULL" } {
          lappend front [$bterm getNet]
        }
      }
      set seen {}
      while { [llength $front] } {
        set next {}
        foreach net $front {
          if { [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL" } {
            continue
          }
          dict set seen [$net getName] 1
          if { $direction eq "INPUT" } {
            set cells {}
            foreach iterm [$net getITerms] {
              if { [$iterm isInputSignal] } {
                lappend cells $iterm
              }
            }
          } else {
            set driver [$net getFirstOutput]
            set cells [expr {$driver eq "NULL" ? {} : [list $driver]}]
          }
          foreach iterm $cells {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if { [$master isBlock] } {
              continue
            }
            if { [$master isSequential] } {
              dict set registers [$inst getName] 1
              continue
            }
            foreach other [$inst getITerms] {
              if { [$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL" } {
                continue
              }
              if { ($direction eq "INPUT" && [$other isOutputSignal]) ||
                   ($direction eq "OUTPUT" && [$other isInputSignal]) } {
                lappend next [$other getNet]
              }
            }
          }
        }
        set front $next
      }
    }
    return $registers
  }

  # The point where a register's branch is moved: its clock gate, or else the leaf buffer that
  # drives its clock pin. Gates carry whole port groups (a port's key or data registers);
  # ungated port registers, such as the pass-through stages, are moved leaf by leaf, so that
  # the register mean hardly moves with them.
  proc branch_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if { [regexp {^ICGx} $master] } {
        return [list gate $cell CLK]
      }
      if { ![regexp {^BUF} $master] || [regexp {^clk_(band|channel|root|registers|banks)_} [$cell getName]] } {
        break
      }
      if { $leaf eq "" } {
        set leaf $cell
      }
      set net [[$cell findITerm A] getNet]
    }
    if { $leaf eq "" } {
      return ""
    }
    return [list leaf $leaf A]
  }

  # One delay buffer ahead of a pin, beside it
  variable delays 0
  proc delay_pin {inst pin_name kind {at load}} {
    variable block
    variable small
    variable delays
    set iterm [$inst findITerm $pin_name]
    set feed [$iterm getNet]
    set net [odb::dbNet_create $block clk_eco_delay_${delays}_net]
    $net setSigType CLOCK
    # A buffer of the delayed one's own kind, or the smallest clock buffer
    set master [$inst getMaster]
    if { $kind eq "small" || ![regexp {^BUF} [$master getName]] } {
      set master [[ord::get_db] findMaster $small]
    }
    set buffer [odb::dbInst_create $block $master clk_eco_delay_$delays]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    # Beside the delayed pin, or beside the feed's driver, where it drives the feed's wire
    set location [$inst getLocation]
    if { $at eq "driver" && [$feed getFirstOutput] ne "NULL" } {
      set location [[[$feed getFirstOutput] getInst] getLocation]
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr delays
    return $buffer
  }

  # Undo delay_pin
  proc remove_delay {buffer} {
    set feed [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  # A clock gate's or leaf buffer's input one level up the tree: onto the net that feeds its
  # present driver
  proc raise_gate {gate pin_name} {
    set iterm [$gate findITerm $pin_name]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set cell [$driver getInst]
    if { ![regexp {^BUF} [[$cell getMaster] getName]] || [regexp {^clk_(tap|band|channel|root)_} [$cell getName]] } {
      return 0
    }
    set parent [[$cell findITerm A] getNet]
    if { $parent eq "NULL" } {
      return 0
    }
    $iterm disconnect
    $iterm connect $parent
    return [list $iterm [[$driver getInst] findITerm Y]]
  }

  # Undo raise_gate
  proc lower_gate {move} {
    lassign $move iterm output
    $iterm disconnect
    $iterm connect [$output getNet]
  }

  # Bank branch
  # post_cts balanced the bank branch to the insertion delay of the bank view it was built with.
  # The banks' registers should see the clock on the top registers' mean with the view read now.
  proc balance_bank_branch {} {
    variable block
    variable small
    set view [open $::env(BANK_SLOW_VIEW) r]
    set text [read $view]
    close $view
    if { ![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_block] ||
         ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_block -> shortest] ||
         ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_block -> longest] } {
      error "eco_clock: no clock tree path figures for clk in $::env(BANK_SLOW_VIEW)"
    }
    set insertion [expr {($shortest + $longest) / 2.0}]
    set bank_pins {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        lappend bank_pins [get_pins [$inst getName]/clk]
      }
    }
    set registers [register_pins]
    for {set round 0} {$round < 4} {incr round} {
      estimate_parasitics -placement
      set register_mean [mean [lmap pin $registers {arrival $pin}]]
      set bank_mean [expr {[mean [lmap pin $bank_pins {arrival $pin}]] + $insertion}]
      puts [format "ECO clock: bank branch round %d, bank registers %.1f ps (insertion %.1f), top registers %.1f ps" \
        $round $bank_mean $insertion $register_mean]
      if { $bank_mean >= $register_mean - 20.0 } {
        break
      }
      set head [$block findInst clk_banks_trunk_buffer]
      if { $head eq "NULL" } {
        error "eco_clock: no clk_banks_trunk_buffer, which post_cts places"
      }
      delay_pin $head A small
    }
    if { $bank_mean > $register_mean + 20.0 } {
      puts [format "ECO clock: bank registers %.1f ps after the top's mean, left" [expr {$bank_mean - $register_mean}]]
    }
  }

  # Port register branches
  # Each branch whose port registers lie off the register mean moves towards it: an early one
  # gets a delay buffer at its root, a late one is fed one level higher. The edits of a round
  # are judged together on fresh estimates, since an edited net loses its estimate until the
  # next one, and an edit is undone when its branch's worst register did not come nearer the
  # mean. A delay beside a far load can sharpen the load's input by more than its own delay;
  # the next try then stands beside the feed's driver and drives the wire.
  proc deviations {pins register_mean} {
    set values [lmap pin $pins {expr {[arrival $pin] - $register_mean}}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  proc balance_port_branches {window} {
    variable block
    set registers [register_pins]
    set port_names [port_registers]
    set groups {}
    set unrooted 0
    foreach pin $registers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { ![dict exists $port_names [$inst getName]] } {
        continue
      }
      set root [branch_root $inst]
      if { $root eq "" } {
        incr unrooted
        continue
      }
      dict lappend groups $root $pin
    }
    puts "ECO clock: [dict size $port_names] port registers, [dict size $groups] branches, $unrooted without a movable branch"
    set settled {}
    set at_driver {}
    for {set round 0} {$round < 8} {incr round} {
      estimate_parasitics -placement
      set register_mean [mean [lmap pin $registers {arrival $pin}]]
      set edits {}
      dict for {root pins} $groups {
        if { [dict exists $settled $root] } {
          continue
        }
        lassign $root kind cell pin_name
        lassign [deviations $pins $register_mean] low high
        if { $low >= -$window && $high <= $window } {
          continue
        }
        if { $low < -$window && $high < $window } {
          set at [expr {[dict exists $at_driver $root] ? "driver" : "load"}]
          set edit [list delay [delay_pin $cell $pin_name small $at] $at]
          set action "delay beside the $at at [$cell getName]/$pin_name"
        } elseif { $high > $window && $low > -$window } {
          set move [raise_gate $cell $pin_name]
          if { $move eq "0" } {
            puts [format "ECO clock: %s (%d port registers, %.1f to %.1f ps) can't be fed higher, left" \
              [$cell getName] [llength $pins] $low $high]
            dict set settled $root 1
            continue
          }
          set edit [list raise $move]
          set action "[$cell getName]/$pin_name one level up"
        } else {
          puts [format "ECO clock: branch at %s (%d port registers) spans %.1f to %.1f ps, left" \
            [$cell getName] [llength $pins] $low $high]
          dict set settled $root 1
          continue
        }
        lappend edits [list $root $edit $action $low $high]
      }
      if { ![llength $edits] } {
        break
      }
      estimate_parasitics -placement
      set register_mean [mean [lmap pin $registers {arrival $pin}]]
      set kept 0
      foreach entry $edits {
        lassign $entry root edit action low high
        lassign [deviations [dict get $groups $root] $register_mean] low_after high_after
        set before [expr {max(-$low, $high)}]
        set after [expr {max(-$low_after, $high_after)}]
        if { $after < $before } {
          incr kept
          continue
        }
        if { [lindex $edit 0] eq "delay" } {
          remove_delay [lindex $edit 1]
          if { [lindex $edit 2] eq "load" } {
            dict set at_driver $root 1
          } else {
            dict set settled $root 1
          }
        } else {
          lower_gate [lindex $edit 1]
          dict set settled $root 1
        }
        puts [format "ECO clock: round %d, %s undone: %.1f to %.1f ps from the mean, then %.1f to %.1f ps" \
          $round $action $low $high $low_after $high_after]
      }
      puts [format "ECO clock: round %d, %d edits, %d kept, register mean %.1f ps" $round [llength $edits] $kept $register_mean]
    }
    estimate_parasitics -placement
    set worst 0.0
    set register_mean [mean [lmap pin $registers {arrival $pin}]]
    dict for {root pins} $groups {
      lassign [deviations $pins $register_mean] low high
      set worst [expr {max($worst, -$low, $high)}]
      if { $low < -$window - 10.0 || $high > $window + 10.0 } {
        puts [format "ECO clock: branch at %s stays at %.1f to %.1f ps (%d port registers)" \
          [[lindex $root 1] getName] $low $high [llength $pins]]
      }
    }
    puts [format "ECO clock: register mean %.1f ps, port registers at most %.1f ps from it" $register_mean $worst]
  }

  # Slow leaves
  # A leaf whose slowest register pin is over the limit at the slow corner, on the extracted
  # parasitics, is split along its longer side, and the far half gets a copy of its buffer on
  # the same parent net. A leaf with one register far from its buffer (run 11: 96 ps at SS on
  # 84 um) hands it to a copy beside it.
  proc slow_leaves {limit {mixed 0}} {
    variable block
    set leaves {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]
           || [regexp {^clk_(root|channel|band|banks|tap)_} [[$driver getInst] getName]] } {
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
          # The tree builder's dummy loads stay with the original buffer; a net that feeds
          # further buffers is no leaf, unless mixed is set: then its registers alone are
          # split, and the buffers that it feeds stay on it.
          set output [[$iterm getInst] findITerm Y]
          if { $output eq "NULL" || ([$output getNet] ne "NULL" && !$mixed) } {
            set loads {}
            break
          }
          continue
        }
        lappend loads $iterm
        set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      if { [llength $loads] >= 1 && $worst > $limit } {
        lappend leaves [list $net $driver $loads $worst]
      }
    }
    return $leaves
  }

  proc split_leaves {leaves} {
    variable block
    set splits 0
    foreach leaf $leaves {
      lassign $leaf net driver loads worst
      set xs [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]]
      set ys [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]]
      set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
      set ordered [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
      }} $index] $loads]
      # A lone register goes to the copy, which then stands beside it. The registers of a net
      # that also feeds buffers all go: its slow edge comes from those buffers' load, and half of
      # them left behind stayed slow (lookup port 0's entries, run bled_ipt_onepass_10).
      set feeds_buffers 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" } {
          set output [[$iterm getInst] findITerm Y]
          if { $output ne "NULL" && [$output getNet] ne "NULL" } {
            set feeds_buffers 1
          }
        }
      }
      if { [llength $ordered] == 1 || $feeds_buffers } {
        set far $ordered
      } else {
        set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
      }
      set copy_net [odb::dbNet_create $block clk_eco_split_${splits}_net]
      $copy_net setSigType CLOCK
      set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clk_eco_split_$splits]
      [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
      $copy setPlacementStatus PLACED
      puts [format "ECO clock: leaf %s split, %d of %d registers moved, worst slew %.1f ps" \
        [$net getName] [llength $far] [llength $loads] $worst]
      incr splits
    }
    puts "ECO clock: $splits slow leaves split"
  }

  # Port registers against the register mean on the parasitics now loaded, after the ECO's
  # fresh extraction
  proc report {} {
    variable block
    set registers [register_pins]
    set ports [port_registers]
    set register_mean [mean [lmap pin $registers {timer_arrival $pin}]]
    set values {}
    set worst_pin ""
    set worst 0.0
    foreach pin $registers {
      if { ![dict exists $ports [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]] } {
        continue
      }
      set value [expr {[timer_arrival $pin] - $register_mean}]
      lappend values $value
      if { abs($value) > $worst } {
        set worst [expr {abs($value)}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "ECO clock report: register mean %.1f ps, %d port registers from %.1f to %.1f ps of it, worst %s" \
      $register_mean [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst_pin]
  }

  # The whole clock stage. The caller reads the extracted parasitics again afterwards.
  proc balance {window slew_limit} {
    variable block
    set leaves [slow_leaves $slew_limit]
    set pins [register_pins]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        lappend pins [get_pins [$inst getName]/clk]
      }
    }
    take_baseline $pins
    split_leaves $leaves
    balance_bank_branch
    balance_port_branches $window
  }
}

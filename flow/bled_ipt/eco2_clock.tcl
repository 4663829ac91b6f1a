# Clock additions first written for the second post-route round of run 11 (run bled_ipt_eco_2),
# sourced by clock_balance.tcl after eco_clock.tcl
#
# The routed top of the first round (run bled_ipt_eco_1) has inner clock nets in the gated
# subtrees of lookup port 0's reorder entries whose loads see 170 to 255 ps of slew at SS on
# the extracted parasitics: the level-1 buffer of each entry's request clock (BUFx8) drives
# 20 to 33 leaf buffers, because post_cts.tcl hung every copy of a split leaf on its parent
# net, and its placement estimate (under 50 ps) missed the routed wire. The registers behind
# them arrive up to 140 ps after the others of their entry and about 100 ps after the
# register mean, which makes the worst setup path of bled_ipt_signoff_4 (lookup 0 entry 9 into
# the scheduler's oldest-entry pick, 135 ps of launch after capture) and its hold misses (scan
# hops into the entries' split registers, captured late).
#
# Each such net gets one more level: its loads are split by location into groups of at most
# fan_group loads, and each group gets its own buffer of the driver's kind at its centroid. The
# loads of one net lie up to 170 um apart (the entry's registers spread along the band), so the
# driver, which keeps the wire to the groups, becomes the strongest clock buffer of the list.
#
# The other steps of the clock stage judge an edit by its effect under placement estimates
# added to the extracted arrival. Under the estimate a slow net looks fast, so the arrivals
# behind it carry an error that the fan-out removes. That error, the extracted less the
# estimated delay from the slow net's driver input to each load's output, is taken off the
# arrivals behind that load once its net is fanned out. The fresh extraction after routing
# shows whether the model held (eco_clock::report).

namespace eval eco_clock {
  variable correction
  array set correction {}
  variable fans 0

  # Inner clock nets (at least one load is a buffer that drives a net) over limit at the slow
  # corner with at least min_fanout loads. The tree builder's dummy loads stay where they are.
  proc slow_inner_nets {limit min_fanout} {
    variable block
    set found {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set driver_inst [$driver getInst]
      if { ![regexp {^BUFx} [[$driver_inst getMaster] getName]]
           || [regexp {^clk_(root|channel|band|banks|tap)_} [$driver_inst getName]] } {
        continue
      }
      set loads {}
      set worst 0.0
      set inner 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] } {
          set loads {}
          break
        }
        if { [[$iterm getMTerm] getName] ne "CLK" } {
          set output [$inst findITerm Y]
          if { $output eq "NULL" || [$output getNet] eq "NULL" } {
            continue
          }
          incr inner
        }
        lappend loads $iterm
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      if { $inner > 0 && [llength $loads] >= $min_fanout && $worst > $limit } {
        lappend found [list $net $driver $loads $worst]
      }
    }
    return $found
  }

  # The pin whose arrival stands for a load's output: a buffer's Y, a gate's GCLK, a register's CLK
  proc load_output {iterm} {
    set inst [$iterm getInst]
    foreach name {Y GCLK} {
      set output [$inst findITerm $name]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        return [get_pins [$inst getName]/$name]
      }
    }
    return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }

  # Register clock pins at and below a load of a clock net
  proc pins_below {iterm} {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]
         && [$inst findITerm GCLK] eq "NULL" } {
      return [list [$inst getName]/CLK]
    }
    set pins {}
    foreach name {Y GCLK} {
      set output [$inst findITerm $name]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      foreach next [[$output getNet] getITerms] {
        if { ![$next isOutputSignal] } {
          lappend pins {*}[pins_below $next]
        }
      }
    }
    return $pins
  }

  # take_baseline, and the error of each slow net's stage for the registers behind it
  proc take_baseline_fanned {pins inner} {
    variable extracted
    variable estimated
    variable correction
    set stages {}
    foreach entry $inner {
      lassign $entry net driver loads worst
      set input [get_pins [[$driver getInst] getName]/A]
      foreach iterm $loads {
        lappend stages [list $input [load_output $iterm] [pins_below $iterm]]
      }
    }
    set stage_extracted {}
    foreach stage $stages {
      lassign $stage input output
      lappend stage_extracted [expr {[timer_arrival $output] - [timer_arrival $input]}]
    }
    take_baseline $pins
    set count 0
    set largest 0.0
    foreach stage $stages delay $stage_extracted {
      lassign $stage input output below
      set error [expr {$delay - ([timer_arrival $output] - [timer_arrival $input])}]
      set largest [expr {max($largest, $error)}]
      foreach name $below {
        set correction([get_full_name [get_pins $name]]) $error
        incr count
      }
    }
    puts [format "ECO clock: %d stages of slow inner nets, %d registers behind them, largest estimate error %.1f ps" \
      [llength $stages] $count $largest]
  }

  proc arrival {pin} {
    variable extracted
    variable estimated
    variable correction
    set name [get_full_name $pin]
    set value [expr {$extracted($name) + [timer_arrival $pin] - $estimated($name)}]
    if { [info exists correction($name)] } {
      set value [expr {$value - $correction($name)}]
    }
    return $value
  }

  # Split a list of load pins by location into groups of at most size
  proc bisect {loads size} {
    if { [llength $loads] <= $size } {
      return [list $loads]
    }
    set xs [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]]
    set ys [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]]
    set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set ordered [lsort -integer -command [list apply {{index a b} {
      expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
    }} $index] $loads]
    set half [expr {[llength $ordered] / 2}]
    return [concat [bisect [lrange $ordered 0 [expr {$half - 1}]] $size] \
      [bisect [lrange $ordered $half end] $size]]
  }

  proc fan_out {inner size} {
    variable block
    variable fans
    variable strong
    foreach entry $inner {
      lassign $entry net driver loads worst
      set master [[$driver getInst] getMaster]
      # The driver keeps its long wire to the groups, so it becomes the strongest clock buffer.
      [$driver getInst] swapMaster [[ord::get_db] findMaster $strong]
      set groups [bisect $loads $size]
      foreach group $groups {
        set group_net [odb::dbNet_create $block clk_eco_fan_${fans}_net]
        $group_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master clk_eco_fan_$fans]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $group_net
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        $buffer setPlacementStatus PLACED
        incr fans
      }
      puts [format "ECO clock: inner net %s (%d loads, worst slew %.1f ps) fanned out to %d buffers" \
        [$net getName] [llength $loads] $worst [llength $groups]]
    }
    puts "ECO clock: [llength $inner] slow inner nets fanned out"
  }

  # The first round's clock edits keep their names (clk_eco_delay_N, clk_eco_split_N), so this
  # round's delay buffers are numbered after the highest one there and its split leaves take names
  # of their own.
  proc split_leaves {leaves} [string map {clk_eco_split_ clk_eco2_split_} [info body split_leaves]]

  proc first_free_delay {} {
    variable block
    variable delays
    foreach inst [$block getInsts] {
      if { [regexp {^clk_eco_delay_(\d+)$} [$inst getName] -> number] && $number >= $delays } {
        set delays [expr {$number + 1}]
      }
    }
    foreach net [$block getNets] {
      if { [regexp {^clk_eco_delay_(\d+)_net$} [$net getName] -> number] && $number >= $delays } {
        set delays [expr {$number + 1}]
      }
    }
    puts "ECO clock: delay buffers of this round from clk_eco_delay_$delays"
  }

  # The second round's clock stage
  proc balance_fanned {window slew_limit inner_limit fan_group} {
    variable block
    first_free_delay
    set leaves [slow_leaves $slew_limit]
    set inner [slow_inner_nets $inner_limit [expr {$fan_group + 1}]]
    set pins [register_pins]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        lappend pins [get_pins [$inst getName]/clk]
      }
    }
    take_baseline_fanned $pins $inner
    fan_out $inner $fan_group
    split_leaves $leaves
    balance_bank_branch
    balance_port_branches $window
  }
}

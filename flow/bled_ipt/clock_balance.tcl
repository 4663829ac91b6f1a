# Clock balance of the built tree, on placement estimates

source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
source [file join [file dirname [file normalize [info script]]] eco2_clock.tcl]
source [file join [file dirname [file normalize [info script]]] netlist.tcl]

namespace eval eco_clock {
  # Names of new delay and split buffers follow the highest ones already in the design.
  first_free_delay
  proc split_leaves {leaves} [string map {"set splits 0" "set splits 0
    while { [$block findInst clk_eco2_split_$splits] ne \"NULL\" } {
      incr splits
    }"} [info body split_leaves]]

  # Branches of the registers named in bounds, each held to its registers' bounds (low and
  # high, in ps from the register mean); a branch takes the tightest bounds of its registers.
  proc balance_branches {bounds} {
    variable block
    set registers [register_pins]
    set groups {}
    set limits {}
    set unrooted 0
    foreach pin $registers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { ![dict exists $bounds [$inst getName]] } {
        continue
      }
      set root [branch_root $inst]
      if { $root eq "" } {
        incr unrooted
        continue
      }
      dict lappend groups $root $pin
      lassign [dict get $bounds [$inst getName]] low high
      if { [dict exists $limits $root] } {
        lassign [dict get $limits $root] old_low old_high
        set low [expr {max($low, $old_low)}]
        set high [expr {min($high, $old_high)}]
      }
      dict set limits $root [list $low $high]
    }
    puts "ECO clock: [dict size $bounds] registers, [dict size $groups] branches, $unrooted without a movable branch"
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
        lassign [dict get $limits $root] floor ceiling
        lassign [deviations $pins $register_mean] low high
        if { $low >= $floor && $high <= $ceiling } {
          continue
        }
        if { $low < $floor && $high < $ceiling } {
          set at [expr {[dict exists $at_driver $root] ? "driver" : "load"}]
          set edit [list delay [delay_pin $cell $pin_name small $at] $at]
          set action "delay beside the $at at [$cell getName]/$pin_name"
        } elseif { $high > $ceiling && $low > $floor } {
          set move [raise_gate $cell $pin_name]
          if { $move eq "0" } {
            puts [format "ECO clock: %s (%d registers, %.1f to %.1f ps) can't be fed higher, left" \
              [$cell getName] [llength $pins] $low $high]
            dict set settled $root 1
            continue
          }
          set edit [list raise $move]
          set action "[$cell getName]/$pin_name one level up"
        } else {
          puts [format "ECO clock: branch at %s (%d registers) spans %.1f to %.1f ps, left" \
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
        lassign [dict get $limits $root] floor ceiling
        lassign [deviations [dict get $groups $root] $register_mean] low_after high_after
        set before [expr {max($floor - $low, $high - $ceiling, 0.0)}]
        set after [expr {max($floor - $low_after, $high_after - $ceiling, 0.0)}]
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
      lassign [dict get $limits $root] floor ceiling
      lassign [deviations $pins $register_mean] low high
      set worst [expr {max($worst, -$low, $high)}]
      if { $low < $floor - 10.0 || $high > $ceiling + 10.0 } {
        puts [format "ECO clock: branch at %s stays at %.1f to %.1f ps (%d registers)" \
          [[lindex $root 1] getName] $low $high [llength $pins]]
      }
    }
    puts [format "ECO clock: register mean %.1f ps, balanced registers at most %.1f ps from it" $register_mean $worst]
  }

  # Bounds of each register, in ps from the register mean
  # Input ports have 0 ps of hold budget from the mean, so an input register clocked late needs
  # hold buffers on its bits (run 11 carried about 5,800, most on the pass-through stage 1
  # inputs). Input registers are therefore held early, output registers near the mean, and the
  # rest within the general bounds. The pass-through stage 2 registers capture the run of about
  # 980 ps across the die from stage 1, which the clock's 5% derates on two far-apart branches
  # of a 600 ps tree cost about 40 ps more (-84.6 ps at SS on global-route parasitics, run
  # bled_ipt_onepass_3), and drive their pins within about 150 ps of the 550 ps that the
  # output budget leaves: they are clocked 5 to 35 ps after the mean.
  proc register_bounds {general} {
    variable block
    set skipped {clk mgmt_clk rst_n mgmt_rst_n test_mode scan_en scan_in scan_out}
    set bounds {}
    foreach pin [register_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set bounds [$inst getName] [list [expr {-$general}] $general]
    }
    foreach bterm [$block getBTerms] {
      if { [regsub {\[.*} [$bterm getName] {}] in $skipped || [$bterm getNet] eq "NULL" } {
        continue
      }
      if { [$bterm getIoType] eq "INPUT" } {
        set limits {-50.0 -10.0}
      } elseif { [string match pt_out_data* [$bterm getName]] } {
        set limits {5.0 35.0}
      } else {
        set limits {-30.0 30.0}
      }
      foreach inst [fp::port_registers $bterm] {
        set name [$inst getName]
        if { ![dict exists $bounds $name] } {
          continue
        }
        lassign [dict get $bounds $name] low high
        dict set bounds $name [list [expr {max($low, [lindex $limits 0])}] [expr {min($high, [lindex $limits 1])}]]
      }
    }
    return $bounds
  }
}

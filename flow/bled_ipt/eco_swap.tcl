# Flavour swaps on the routed result of the top's third ECO round
# Run through ORFS 'run' with FLOW_VARIANT=eco3 after eco3.tcl, on its 6_1_fill.odb and fresh
# extraction, in func as sign-off times it. Any further repair that moves a cell would need yet
# another routing of every wire. A faster flavour of the same cell has the same footprint and
# pins, so cells on the paths that still miss the setup margin at SS are swapped in place and
# the wires stay. A swap that takes hold below its margin at either corner is undone. Then, as in
# the bank's stage (flow/ipt_bank/eco_swap.tcl), leaf buffers of registers that still miss get a
# slower flavour where that helps setup and keeps hold and the clock edge at the registers.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

# Constraints in func and parasitics as in eco2.tcl and eco3.tcl
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set spef [file join $::env(OBJECTS_DIR) eco.spef]
read_parasitics $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_parasitics $spef

set setup_margin [expr {[info exists ::env(ECO_SWAP_SETUP_MARGIN)] ? $::env(ECO_SWAP_SETUP_MARGIN) : 12.0}]
set hold_margin [expr {[info exists ::env(ECO_SWAP_HOLD_MARGIN)] ? $::env(ECO_SWAP_HOLD_MARGIN) : 8.0}]

proc worst {corner min_max} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}

proc summary {when} {
  puts [format "ECO swap %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" \
    $when [worst slow max] [worst fast min] [worst slow min]]
}

# Faster flavours of a cell, in order, that the cell list allows
set dont_use $::env(DONT_USE_CELLS)
proc faster {master} {
  global dont_use
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] } {
    return {}
  }
  set order {R L SL}
  set names {}
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set name $base$next
    set barred 0
    foreach pattern $dont_use {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred && [llength [get_lib_cells -quiet */$name]] } {
      lappend names $name
    }
  }
  return $names
}

proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set master [get_property $cell ref_name]
      if { [regexp {^(SDF|DFF|ICG|fakeram)} $master] } {
        continue
      }
      dict set cells [get_full_name $cell] $cell
    }
  }
  return $cells
}

summary before
set swapped 0
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 500 -endpoint_path_count 1]
  if { ![llength $paths] } {
    break
  }

  # One step faster for every cell on the failing paths
  set changes {}
  dict for {name cell} [path_cells $paths] {
    set master [get_property $cell ref_name]
    set next [lindex [faster $master] 0]
    if { $next ne "" } {
      replace_cell $cell [lindex [get_lib_cells */$next] 0]
      dict set changes $name $master
    }
  }
  if { ![dict size $changes] } {
    break
  }

  # Undo the swaps on paths that now miss the hold margin
  set undone 0
  foreach corner $::env(CORNERS) {
    set hold_paths [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
      -group_path_count 500 -endpoint_path_count 1]
    dict for {name cell} [path_cells $hold_paths] {
      if { [dict exists $changes $name] } {
        replace_cell $cell [lindex [get_lib_cells */[dict get $changes $name]] 0]
        dict unset changes $name
        incr undone
      }
    }
  }
  incr swapped [dict size $changes]
  puts "ECO swap: pass $pass, [dict size $changes] cells to a faster flavour, $undone undone for hold"
  if { ![dict size $changes] } {
    break
  }
}

# Clock leaves of the registers that still miss
# Where no faster flavour is left on the data path, the leaf buffer that clocks the capturing
# register gets a slower flavour, which clocks its loads a few picoseconds later. That moves its
# port registers, if any, by a few picoseconds; the round's port registers lie within 32.1 ps of
# the register mean (run bled_ipt_eco_2) against sign-off's 50. The swap is kept only if the
# worst setup slack at SS improves and hold at both corners keeps its margin.
proc slower {master} {
  global dont_use
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] } {
    return {}
  }
  set order {SL L R}
  set names {}
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set name $base$next
    set barred 0
    foreach pattern $dont_use {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred && [llength [get_lib_cells -quiet */$name]] } {
      lappend names $name
    }
  }
  return $names
}

proc hold_worst {} {
  set value 1e9
  foreach corner $::env(CORNERS) {
    set value [expr {min($value, [worst $corner min])}]
  }
  return $value
}

# A slower leaf also gives its registers a slower clock edge. Sign-off allows 60 ps at the
# register clock pins at TT; a swap is kept only while its loads stay within that at SS, where
# the edge is slower than at TT.
set clock_slew_limit 60.0
proc load_slew {buffer} {
  set worst 0.0
  set output [get_pins -of_objects $buffer -filter "direction==output"]
  # slew_max is the slowest corner's, in the SDC's unit (ps)
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set leaves 0
set tried {}
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 50 -endpoint_path_count 1]
  # Path ends go stale once a cell is replaced, so only their endpoint names are kept.
  set endpoints {}
  foreach path $paths {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set kept 0
  foreach endpoint $endpoints {
    set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] \
      -filter "is_clock==1"]
    if { [llength $clock_pin] != 1 } {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    set buffer [get_cells -of_objects $driver]
    set name [get_full_name $buffer]
    set master [get_property $buffer ref_name]
    if { [dict exists $tried $name] || ![regexp {^BUFx} $master] } {
      continue
    }
    dict set tried $name 1
    set setup_before [worst slow max]
    set hold_before [hold_worst]
    foreach next [slower $master] {
      replace_cell $buffer [lindex [get_lib_cells */$next] 0]
      set setup_after [worst slow max]
      set hold_after [hold_worst]
      set slew_after [load_slew $buffer]
      if { $setup_after > $setup_before && $hold_after >= min($hold_margin, $hold_before)
           && $slew_after <= $clock_slew_limit } {
        puts [format "ECO swap: clock leaf %s %s to %s, setup WNS %.1f to %.1f ps, hold WNS %.1f ps" \
          $name $master $next $setup_before $setup_after $hold_after]
        set setup_before $setup_after
        set master $next
        incr kept
      } else {
        replace_cell $buffer [lindex [get_lib_cells */$master] 0]
        break
      }
    }
  }
  incr leaves $kept
  if { !$kept } {
    break
  }
}
puts "ECO swap: $leaves clock leaf swaps kept"
summary after
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
puts "ECO swap: $swapped cells swapped in all"

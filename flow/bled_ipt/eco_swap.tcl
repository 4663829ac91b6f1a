# Flavour swaps on the routed result of the top's third ECO round
# Run through ORFS 'run' with FLOW_VARIANT=eco3 after eco3.tcl, on its 6_1_fill.odb and fresh
# extraction, in func as sign-off times it. Any further repair that moves a cell would need yet
# another routing of every wire. A faster flavour of the same cell has the same footprint and
# pins, so cells on the paths that still miss the setup margin at SS are swapped in place and
# the wires stay. A swap that takes hold below its margin at either corner is undone. Unlike the
# bank's stage (flow/ipt_bank/eco_swap.tcl), clock buffers keep their flavour, since their
# arrivals are balanced for the port registers.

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

summary after
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
puts "ECO swap: $swapped cells swapped in all"

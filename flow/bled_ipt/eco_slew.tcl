# Flavour swaps for the last slew misses on the routed result of the top's third ECO round
# Run through ORFS 'run' with FLOW_VARIANT=eco3 after eco_swap.tcl, on its 6_1_fill.odb and the
# round's extraction, in func. The round's new routing left three pins over the 320 ps limit at
# SS (run bled_ipt_eco_3): a pass-through repeater's input at 343 ps and two scan outputs at 326
# and 321 ps. A driver of a faster flavour has the same footprint and pins and gives a sharper
# edge into the same wire, so the wires stay. Each driver of a pin over the limit at any corner
# takes the fastest flavour that the cell list allows; the swap is undone if hold at either
# corner falls below its margin on a path through it.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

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

set hold_margin 8.0
set dont_use $::env(DONT_USE_CELLS)

proc violators {} {
  set names {}
  foreach corner $::env(CORNERS) {
    set file [file join $::env(OBJECTS_DIR) eco_slew_swap_$corner.rpt]
    report_check_types -scenes $corner -max_slew -violators -no_line_splits > $file
    set channel [open $file]
    while { [gets $channel line] >= 0 } {
      if { [string match *VIOLATED* $line] } {
        lappend names [lindex $line 0]
      }
    }
    close $channel
  }
  return [lsort -unique $names]
}

proc fastest {master} {
  global dont_use
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] } {
    return ""
  }
  set order {R L SL}
  set best ""
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set name $base$next
    set barred 0
    foreach pattern $dont_use {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred && [llength [get_lib_cells -quiet */$name]] } {
      set best $name
    }
  }
  return $best
}

proc hold_worst {} {
  set value 1e9
  foreach corner $::env(CORNERS) {
    set value [expr {min($value, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return $value
}

set before [violators]
puts "ECO slew: [llength $before] pins over the limit: $before"
set swapped 0
foreach name $before {
  # The violator is a port or an instance pin; its net's driver is found in the database.
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      error "ECO slew: $name is neither a port nor an instance pin"
    }
    set net [$iterm getNet]
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    puts "ECO slew: $name has no cell driver, left"
    continue
  }
  set cell [get_cells [[$driver getInst] getName]]
  set master [get_property $cell ref_name]
  set next [fastest $master]
  if { $next eq "" } {
    puts "ECO slew: driver [get_full_name $cell] of $name is $master already, left"
    continue
  }
  set hold_before [hold_worst]
  replace_cell $cell [lindex [get_lib_cells */$next] 0]
  set hold_after [hold_worst]
  if { $hold_after < min($hold_margin, $hold_before) } {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts [format "ECO slew: driver %s of %s to %s undone, hold %.1f ps" [get_full_name $cell] $name $next $hold_after]
    continue
  }
  puts "ECO slew: driver [get_full_name $cell] of $name from $master to $next"
  incr swapped
}
set after [violators]
puts "ECO slew: $swapped drivers swapped, [llength $after] pins over the limit after: $after"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

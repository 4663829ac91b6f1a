# Post-route repair of the finished top
# Run through ORFS 'run' with FLOW_VARIANT=eco and ECO_SOURCE at the results folder of the
# finished top. It repairs on the routed parasitics, routes only the nets that the repair
# changed, and writes 6_1_fill.odb and its SDCs here. 'do-6_report do-gds' of the same variant
# then extract, report and stream the result as the flow does.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db [file join $source_dir 6_final.odb]

# Constraints in flow mode, with scan_en free
# The SDC asks for clock arrivals, so the SPEF is read on both sides of it, as sign-off does.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set spef [file join $source_dir 6_final.spef]
read_parasitics $spef
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_parasitics $spef

proc slew_violations {corner} {
  set file [file join $::env(OBJECTS_DIR) eco_slew_$corner.rpt]
  report_check_types -scenes $corner -max_slew -violators -no_line_splits > $file
  set count 0
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [string match *VIOLATED* $line] } {
      incr count
    }
  }
  close $channel
  return $count
}

proc timing_summary {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d slew violations" \
      $when $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      [slew_violations $corner]]
  }
}

proc connections {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
timing_summary before
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Record the placement and netlist
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets_before [connections $block]

# Repairs
# New routing moves a repaired path by up to about 20 ps and a slew by a few percent (bank run
# ipt_bank_eco_1), so setup and slew are repaired with that much margin. Hold runs after setup
# and keeps its margin at FF without taking back the setup margin.
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 20 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 15 -setup_margin 20 -skip_buffer_removal -verbose
timing_summary repaired

# Legalise only new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires
global_route -end_incremental
set touched 0
dict for {name pins} [connections $block] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    set net [$block findNet $name]
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO: wires of $touched changed or moved nets destroyed, the rest kept"
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc_eco.rpt] \
  -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  error "ECO: design has unrouted nets"
}
check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $source_dir 6_final.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
file copy -force [file join $source_dir 6_final.sdc] [file join $::env(RESULTS_DIR) 6_final.sdc]

# Slack on fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) eco.spef]
write_spef $spef
read_parasitics $spef
timing_summary after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Fourth post-route repair round of the finished top: a few cells, routed incrementally
# Run through ORFS 'run' with FLOW_VARIANT=eco4 and ECO_SOURCE at the results folder of the
# third round (variant eco3). 'do-6_report do-gds' of the same variant then extract, report and
# stream the result.
#
# What the third round left (runs bled_ipt_eco_3 and bled_ipt_signoff_6):
#  - Setup -17.2 ps at SS on four inputs upd_cmd_data[30,19,8,4] into u_update.port_key: about
#    500 ps of repeaters run from their pins on the south edge to the update unit, after the
#    port budget's 400 ps. The data path's cells are on their fastest flavour of the cell list,
#    and the capture registers' leaf buffers on their slowest. These registers are port
#    registers, and sign-off reads them early of the register mean (u_update.port_key[17] at
#    23.4 ps before the mean at FF), so a clock delay ahead of the update port gate
#    (u_update.u_port_gate.u_icg, whose output clocks port_key) moves them towards the mean and
#    gives the inputs its delay.
#  - One pin over the slew limit at SS (pass_repeater_13204/A at 330 ps): a pass-through
#    repeater fed over a bank by a BUFx4 on its fastest flavour. Each such pin gets a BUFx8 in the
#    middle of its feed, off the macros.
#  - The clock delay takes hold from the paths into the delayed registers; hold is repaired on
#    them with a small margin that keeps the setup won.
#
# Routing: every earlier round routed all signal wires again, since the router's incremental
# mode had stopped with DRT-1231 (a pin without access point) on a routed database. Here only
# the nets whose pins changed or moved lose their wires; a scratch trial of the two cells on
# the third round's result routed so without DRT-1231 in two iterations. Should the router stop
# all the same, every signal wire is destroyed and routed again along the global routes, as in
# the earlier rounds, and the log says so.
#
# ECO4_DRY=1 stops after the repairs, before placement and routing, with the estimated slacks.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db [file join $source_dir 6_final.odb]

# Constraints in func mode, as sign-off times it; the SPEF is read on both sides of the SDC
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set spef [file join $source_dir 6_final.spef]
read_parasitics $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_parasitics $spef

proc slew_violators {corner} {
  set file [file join $::env(OBJECTS_DIR) eco4_slew_$corner.rpt]
  report_check_types -scenes $corner -max_slew -violators -no_line_splits > $file
  set names {}
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [string match *VIOLATED* $line] } {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return [lsort -unique $names]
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
      [llength [slew_violators $corner]]]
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

proc term_location {term dbu} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The nearest point to (x, y) that lies at least 1.5 um outside every macro
proc off_macros {x y block} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - 1.5}]
    set y0 [expr {[$box yMin] / double($dbu) - 1.5}]
    set x1 [expr {[$box xMax] / double($dbu) + 1.5}]
    set y1 [expr {[$box yMax] / double($dbu) + 1.5}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set best [lindex [lsort -real -index 0 [list \
        [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0]
      return [off_macros [lindex $best 1] [lindex $best 2] $block]
    }
  }
  return [list $x $y]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
timing_summary before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets_before [connections $block]

# 1. Clock delay ahead of the update port gate
# One BUFx4 (LVT) between the gate's clock pin and its feed. In the scratch trial it moved the
# port_key registers by about 24 ps at SS, which took the four inputs from -16.5 to +7.2 ps on
# the round's own extraction.
set eco4_delay_cell BUFx4_ASAP7_75t_L
set gate [$block findInst u_update.u_port_gate.u_icg]
if {$gate eq "NULL"} {
  error "ECO: u_update.u_port_gate.u_icg not found"
}
set gate_clock [$gate findITerm CLK]
set feed [$gate_clock getNet]
if {[$feed getSigType] ne "CLOCK"} {
  error "ECO: the feed of u_update.u_port_gate.u_icg/CLK is not a clock net"
}
set delay_net [odb::dbNet_create $block eco4_port_gate_clk]
$delay_net setSigType CLOCK
set delay [odb::dbInst_create $block [[ord::get_db] findMaster $eco4_delay_cell] eco4_port_gate_delay]
[$delay findITerm A] connect $feed
[$delay findITerm Y] connect $delay_net
$gate_clock disconnect
$gate_clock connect $delay_net
$delay setLocation {*}[$gate getLocation]
$delay setPlacementStatus PLACED
puts "ECO: $eco4_delay_cell ahead of u_update.u_port_gate.u_icg/CLK on [$feed getName]"

# 2. A buffer in the middle of each feed over the slew limit at SS
set eco4_line_cell BUFx8_ASAP7_75t_L
set lines 0
foreach name [slew_violators slow] {
  if {[$block findBTerm $name] ne "NULL"} {
    puts "ECO: slew violator $name is a port, left"
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "ECO: slew violator $name is neither a port nor an instance pin"
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$iterm getIoType] ne "INPUT"} {
    puts "ECO: slew violator $name has no driving cell or is not an input, left"
    continue
  }
  lassign [term_location $driver $dbu] x0 y0
  lassign [term_location $iterm $dbu] x1 y1
  lassign [off_macros [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $block] x y
  insert_buffer -buffer_cell $eco4_line_cell -net [$net getName] -load_pins [get_pins $name] \
    -location [list $x $y] -buffer_name eco4_line
  incr lines
  puts [format "ECO: %s ahead of %s at (%.1f, %.1f), feed of %.0f um" $eco4_line_cell $name $x $y \
    [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
puts "ECO: $lines line buffers"
timing_summary edits

# 3. Hold on the paths into the delayed registers
# The scratch trial's extraction read -0.6 ps at FF and -3.7 ps at SS after the delay, on one
# path each into u_update.port_key. Margins of 5 ps for hold and setup keep what the delay won;
# the third round's repair held its hold figure through routing within 0.3 ps.
repair_timing -hold -hold_margin 5 -setup_margin 5 -skip_buffer_removal -verbose
timing_summary repaired
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {[info exists ::env(ECO4_DRY)] && $::env(ECO4_DRY) eq "1"} {
  puts "ECO: dry run, stopped before placement and routing"
  exit 0
}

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
puts "ECO: [llength $changed] new or resized cells: [lmap inst $changed {$inst getName}]"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Routing: the wires of nets whose pins changed or moved go, the rest stay
global_route -end_incremental
set touched {}
dict for {name pins} [connections $block] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if { [$net isSpecial] } {
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    error "ECO: changed net $name has no global route"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $touched] nets changed or moved, their wires destroyed: $touched"
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc_eco.rpt]
if { [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message] } {
  puts "ECO: incremental detailed routing stopped ($message); every signal wire is routed again"
  set destroyed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: wires of all $destroyed signal nets destroyed"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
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

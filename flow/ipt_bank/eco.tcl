# Post-route repair of the finished bank, routed incrementally
# Run through ORFS 'run' with FLOW_VARIANT=eco and ECO_SOURCE at the results folder of the
# finished bank. 'do-6_report do-gds' of the same variant then extract, report and stream the
# result. ECO_DRY=1 stops after the repairs, with the estimated slacks.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db [file join $source_dir 6_final.odb]

# Constraints in flow mode, with scan_en free
# The SDC asks for clock arrivals, and the timer then keeps the reduced models of that moment.
# Read before the parasitics, it left the port paths 11 ps better than sign-off, so the SPEF
# is read on both sides of it, as sign-off does.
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
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Bank pins where the top is placed against them
# pins.tcl fixes every pin at its shape in pins.txt before placement. Moving pins here instead
# left 35 router violations in the stubborn tiles after 16 iterations (run ipt_bank_eco_4), so a
# bank whose pins differ from the table stops here and goes back to placement.
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set pin_names {}
set moved_pins {}
set channel [open [file join [file dirname [file normalize [info script]]] pins.txt]]
while { [gets $channel line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "ECO: pin $name of pins.txt is not a bank pin"
  }
  lappend pin_names $name
  set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 1 && [llength [[lindex $bpins 0] getBoxes]] == 1 } {
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    if { [$shape getTechLayer] eq [$tech findLayer $layer_name] && \
      [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $box } {
      continue
    }
  }
  lappend moved_pins $name
}
close $channel
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $pin_names [$bterm getName]] < 0 } {
    error "ECO: bank pin [$bterm getName] is missing from pins.txt"
  }
}
if { [llength $moved_pins] } {
  error "ECO: [llength $moved_pins] of [llength $pin_names] pins differ from pins.txt\
    ([lrange $moved_pins 0 2] ...), rebuild from placement: make -C flow clean-bank-place bank"
}
puts "ECO: all [llength $pin_names] pins at their shapes in pins.txt"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Record the placement and netlist
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets_before [connections $block]

# Clock leaves
# Sign-off holds register clock pins to 60 ps of slew at the typical corner, and the tree
# builder's clusters can be long and thin (one leaf of 11 loads spans 64 um). A leaf whose
# slowest sink slews more than ECO_CLOCK_SLEW_PS at the slow corner gets a copy of its buffer,
# driven from the same parent net and placed among the farther half of its loads, which it
# then drives. The two buffers stand at the same level of the tree, so the insertion delay
# moves by the shorter wire only. At 62 ps slow, a pin is at about 54 ps typical (the ratio
# of the two corners at the worst pin of the routed bank was 0.87).
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 62.0}]
set clock_buffers [split [string trim $::env(CTS_BUF_LIST)]]
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slow_leaves [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if { [get_property $pin slew_max] > $clock_slew_limit } {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict set slow_leaves [$net getName] $net
  }
}
set split_count 0
set split_nets {}
dict for {name net} $slow_leaves {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] < 0 } {
    puts "ECO: clock net $name has slow sinks but no clock buffer driving it; left as it is"
    continue
  }
  set buffer [$driver getInst]
  set parent ""
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set parent [$iterm getNet]
    }
  }
  lassign [location $buffer] bx by
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver } {
      lassign [location [$iterm getInst]] x y
      lappend loads [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm $x $y]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if { $parent eq "" || [llength $far] < 2 } {
    puts "ECO: clock net $name has slow sinks but too few loads to split; left as it is"
    continue
  }
  incr split_count
  set clone [odb::dbInst_create $block [$buffer getMaster] eco_clock_split_$split_count]
  set clone_net [odb::dbNet_create $block eco_clock_split_net_$split_count]
  $clone_net setSigType CLOCK
  set sx 0
  set sy 0
  foreach load $far {
    lassign $load - iterm x y
    $iterm disconnect
    $iterm connect $clone_net
    incr sx $x
    incr sy $y
  }
  foreach iterm [$clone getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      $iterm connect $parent
    } else {
      $iterm connect $clone_net
    }
  }
  $clone setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $clone setPlacementStatus PLACED
  lappend split_nets $name [$clone_net getName]
  puts "ECO: clock net $name split, [llength $far] of [llength $loads] loads to [$clone getName]"
}
puts "ECO: $split_count clock leaves split"

# Repairs
# The repairs time the nets they leave alone on the finished bank's extraction and the nets
# they change on placement estimates. The SPEF is read again after the estimate and wins for
# every net that it names, except the split clock leaves, whose SPEF no longer fits them. The
# earlier rounds repaired on a placement estimate of the whole bank, which read -6 ps where the
# routed result read -53 ps (run ipt_bank_eco_5).
estimate_parasitics -placement
read_parasitics $spef
foreach name $split_nets {
  est::estimate_parasitic_net [get_nets $name]
}
timing_summary estimate

# Only the changed nets are routed again, so the margins cover the step from estimate to wire
# on those nets alone. Hold keeps 6 ps at FF and may not take the setup margin back.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6.0}]
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
timing_summary setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal -verbose
timing_summary repaired
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end

if { [info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "1" } {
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
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved
global_route -end_incremental
set reroute {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] 1
    }
  }
}
dict for {name pins} [connections $block] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set reroute $name 1
  }
}
puts "ECO: [dict size $reroute] nets with changed or moved pins"

# Kept wires that end on a pin at a gcell line stop the router with DRT-1231, so those nets
# are routed again as well (flow/common/kept_wires.tcl). Their global routes are those of the
# finished bank.
source [file join [file dirname [file normalize [info script]]] .. common kept_wires.tcl]
set cut_ends [cut_wire_ends $block $reroute]
puts "ECO: [dict size $cut_ends] kept nets end on a pin at a gcell line: $cut_ends"
foreach name [dict keys $cut_ends] {
  dict set reroute $name 1
}

# Routing
# Only the nets above lose their wires. Should the router stop all the same, every signal wire
# is destroyed and routed again along the global routes, as the earlier rounds did.
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc_eco.rpt]
if { [dict size $reroute] == 0 } {
  puts "ECO: no net changed, routing kept"
  set routing "kept"
} else {
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
      error "ECO: net $name has no global route"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The incremental global route has already taken the wires of the nets it routed again.
  set open 0
  set kept 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      incr open
    } else {
      incr kept
    }
  }
  puts "ECO: $open nets to route, wires of $kept nets kept"
  set routing "incremental"
  if { [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message] } {
    puts "ECO: incremental routing stopped ($message), every signal wire is routed again"
    set destroyed 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "ECO: wires of all $destroyed signal nets destroyed"
    set routing "full"
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  if { ![design_is_routed] } {
    error "ECO: design has unrouted nets"
  }
  check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]
}
set violations 0
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  while { [gets $channel line] >= 0 } {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $channel
}
puts "ECO: routing $routing, $violations router violations left"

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
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

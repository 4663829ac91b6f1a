# Second post-route repair round of the finished top
# Run through ORFS 'run' with FLOW_VARIANT=eco2 and ECO_SOURCE at the results folder of the first
# round (variant eco, eco.tcl). The steps are eco.tcl's, with these differences, each from the
# first round's result (runs bled_ipt_eco_1 and bled_ipt_signoff_4):
#  - The repair times the design in func, sign-off's mode, not in the flow's mode with the test
#    pins free. In the flow's mode the scan ports are timed at 1 GHz, and the first round's setup
#    repair stopped on them (scan_out[15] at -69.6 ps, bank scan inputs at -63 ps), paths that
#    func cuts and shift times at 10 ns. Hold on the scan hops between flops stays timed in func.
#  - The clock stage first gives the slow inner clock nets of lookup port 0's reorder entries one
#    more level (eco2_clock.tcl), then runs eco.tcl's steps on the corrected arrivals.
#  - Setup is repaired with 25 ps of margin, against 20 in the first round: its new routing took
#    back more than 20 ps on the schedulers' picks.
# 'do-6_report do-gds' of the same variant then extract, report and stream the result.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db [file join $source_dir 6_final.odb]

# Constraints in func mode, as sign-off times it
# The SDC asks for clock arrivals, so the SPEF is read on both sides of it, as sign-off does.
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

# Long nets left over the slew limit
# The resizer judges a net by its own wire model, and on the long runs that the router laid on
# the thin lower layers that reads far below the extracted slew: after repair_design on run 11,
# 43 pins stayed over 0.32 ns at SS, among them scan_out[32] at 0.94 ns on 276 um from a BUFx16f
# along the south edge, output buffers of x2 and x3 driving 40 to 60 um to their pins, and
# pass-through repeaters fed over a bank (156 um). Each net still over the limit on the
# extracted parasitics gets a driving buffer of at least x8, and a run longer than
# eco_split_length gets buffers along its path, spaced evenly and moved off the banks to the
# nearest channel or band edge. Loads near the driver stay on the driver's net.
set eco_split_length 70.0
set eco_line_buffer BUFx8_ASAP7_75t_R

proc macro_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# The nearest point to (x, y) inside the core that lies at least 1.5 um outside every macro
proc off_macros {x y boxes core} {
  lassign $core cx0 cy0 cx1 cy1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.5 && $x < $x1 + 1.5 && $y > $y0 - 1.5 && $y < $y1 + 1.5} {
      set moves [list [list [expr {$x0 - 1.5}] $y] [list [expr {$x1 + 1.5}] $y] \
        [list $x [expr {$y0 - 1.5}]] [list $x [expr {$y1 + 1.5}]]]
      set best {}
      set best_distance 1e9
      foreach move $moves {
        lassign $move mx my
        if {$mx < $cx0 || $mx > $cx1 || $my < $cy0 || $my > $cy1} {
          continue
        }
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $move
        }
      }
      if {$best eq {}} {
        error "ECO: no place off the macros near ($x, $y)"
      }
      return [off_macros {*}$best $boxes $core]
    }
  }
  return [list $x $y]
}

proc term_location {term dbu} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc slew_violators {corner} {
  set file [file join $::env(OBJECTS_DIR) eco_slew_$corner.rpt]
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

proc repair_long_nets {corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block]
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu) + 1.0}] [expr {[$core_box yMin] / double($dbu) + 1.0}] \
    [expr {[$core_box xMax] / double($dbu) - 1.0}] [expr {[$core_box yMax] / double($dbu) - 1.0}]]
  set nets {}
  foreach name [slew_violators $corner] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        error "ECO: slew violator $name is neither a port nor an instance pin"
      }
      set net [$iterm getNet]
    }
    dict set nets [$net getName] $net
  }
  set upsized 0
  set inserted 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ECO: long net $name is driven by a port, left"
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> size flavour] && $size < 8} {
      replace_cell [$driver_inst getName] BUFx8_ASAP7_75t_$flavour
      incr upsized
    }
    lassign [term_location $driver $dbu] dx dy
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      lassign [term_location $iterm $dbu] lx ly
      set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$length > $::eco_split_length / 2.0} {
        lappend far [list $iterm $lx $ly $length]
      } else {
        lappend near $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [term_location $bterm $dbu] lx ly
      lappend far [list $bterm $lx $ly [expr {abs($lx - $dx) + abs($ly - $dy)}]]
    }
    if {[llength $far] != 1} {
      puts "ECO: long net $name has [llength $far] far loads, driver only"
      continue
    }
    lassign [lindex $far 0] load lx ly length
    set count [expr {int(ceil($length / $::eco_split_length)) - 1}]
    if {$count < 1} {
      continue
    }
    # Of the two L-shaped paths, the one whose points move least to leave the banks
    set paths {}
    foreach first {x y} {
      set points {}
      set moved 0.0
      for {set k $count} {$k >= 1} {incr k -1} {
        set along [expr {$length * $k / ($count + 1.0)}]
        set leg [expr {$first eq "x" ? abs($lx - $dx) : abs($ly - $dy)}]
        if {$first eq "x"} {
          if {$along <= $leg} {
            set px [expr {$dx + ($lx > $dx ? $along : -$along)}]
            set py $dy
          } else {
            set px $lx
            set py [expr {$dy + ($ly > $dy ? 1 : -1) * ($along - $leg)}]
          }
        } else {
          if {$along <= $leg} {
            set px $dx
            set py [expr {$dy + ($ly > $dy ? $along : -$along)}]
          } else {
            set px [expr {$dx + ($lx > $dx ? 1 : -1) * ($along - $leg)}]
            set py $ly
          }
        }
        lassign [off_macros $px $py $boxes $core] qx qy
        set moved [expr {$moved + abs($qx - $px) + abs($qy - $py)}]
        lappend points [list $qx $qy]
      }
      lappend paths [list $moved $points]
    }
    set points [lindex [lsort -real -index 0 $paths] 0 1]
    # Buffers from the far end back to the driver; the near loads go back to the driver's net
    foreach point $points {
      insert_buffer -buffer_cell $::eco_line_buffer -net [[$driver getNet] getName] \
        -location $point -buffer_name eco_line
      incr inserted
    }
    foreach iterm $near {
      $iterm disconnect
      $iterm connect [$driver getNet]
    }
    puts "ECO: long net $name, [format %.0f $length] um, [llength $points] buffers at $points"
  }
  puts "ECO: long nets: $upsized drivers upsized, $inserted buffers inserted"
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
# ipt_bank_eco_1), so slew is repaired with 20 ps of margin, and setup with 25 ps, since the
# first round's routing took more than 20 from the schedulers' picks. Hold runs after setup and
# keeps its margin at FF without taking back the setup margin.
# The clock first, so that the timing repair sees the branches where they end up. Port
# registers are brought within 30 ps of the register mean, which leaves 20 ps of the 50 ps
# limit to routing, and leaves are split from 62 ps of slew at SS, which is about 55 ps at TT
# (run 11: 96.1 ps at SS for 85.3 ps at TT at the same pin), against the 60 ps limit there.
# Inner clock nets over 100 ps at SS with more than 8 loads get one more level first, with
# groups of at most 8 loads.
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] eco2_clock.tcl]
eco_clock::balance_fanned 30.0 62.0 100.0 8
read_parasitics $spef
timing_summary clock

repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_long_nets slow
repair_timing -setup -setup_margin 25 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 15 -setup_margin 25 -skip_buffer_removal -verbose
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

# Routing
# Keeping the wires of unchanged nets stopped the router in its third iteration with DRT-1231
# (a scan input beside new cells without an access point, first attempt on run 11 with the
# bank views of ipt_bank_eco_5), 80 minutes in. Every signal wire is therefore routed again
# along the global routes, which the incremental global route has renewed for changed nets.
global_route -end_incremental
set touched 0
dict for {name pins} [connections $block] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    incr touched
  }
}
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
    && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  error "ECO: $unguided nets without global routes"
}
set destroyed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $touched nets changed or moved, wires of all $destroyed signal nets destroyed"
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
eco_clock::report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Flat timing of a level and its hardened blocks, for every mode and corner

set design $::env(FLAT_DESIGN)
set out $::env(FLAT_OUT)
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 0}]
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set note [expr {[info exists ::env(FLAT_NOTE)] ? $::env(FLAT_NOTE) : ""}]

# Sessions
# Each mode and corner gets a session of its own. The SDC sets input delays against a
# reference pin, which OpenSTA can't replace, so a second mode can't be read on top of a first.
if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $out
  set rows {}
  set failures {}
  foreach mode $::env(FLAT_MODES) {
    foreach corner $::env(FLAT_CORNERS) {
      set stem [file join $out ${mode}_$corner]
      file delete -force $stem.rpt $stem.figures $stem.log
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set started [clock seconds]
      set status [catch {exec sta -no_init -no_splash -exit [info script] >& $stem.log}]
      set seconds [expr {[clock seconds] - $started}]
      if {$status || ![file exists $stem.figures]} {
        lappend failures "$mode $corner: session failed, see $stem.log"
        lappend rows [list $mode $corner failed]
        continue
      }
      set channel [open $stem.figures]
      set figures [read $channel]
      close $channel
      lappend rows [list $mode $corner $figures $seconds]
      dict with figures {
        if {$setup_wns < 0} { lappend failures "$mode $corner: setup WNS $setup_wns ps, $setup_failing endpoints" }
        if {$hold_wns < 0} { lappend failures "$mode $corner: hold WNS $hold_wns ps, $hold_failing endpoints" }
      }
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

  # Summary table
  set channel [open [file join $out summary.txt] w]
  puts $channel "Flat timing of $design"
  puts $channel "Netlists: $::env(FLAT_NETLISTS)"
  puts $channel "Parasitics: $::env(FLAT_SPEF)"
  if {$block ne ""} {
    puts $channel "Blocks: $::env(FLAT_BLOCK_COUNT) instances of $block, each with $::env(FLAT_BLOCK_SPEF)"
  }
  puts $channel "Constraints: $::env(FLAT_SDC)"
  if {$note ne ""} {
    puts $channel "Note: $note"
  }
  puts $channel ""
  set format "%-6s %-6s %10s %12s %8s %10s %12s %8s %10s %10s %11s %8s"
  puts $channel [format $format "" "" setup setup setup hold hold hold boundary boundary "" ""]
  puts $channel [format $format mode corner "WNS ps" "TNS ps" failing "WNS ps" "TNS ps" failing "setup ps" "hold ps" unannotated seconds]
  foreach row $rows {
    lassign $row mode corner figures seconds
    if {$figures eq "failed"} {
      puts $channel [format "%-6s %-6s %s" $mode $corner "session failed"]
      continue
    }
    dict with figures {
      puts $channel [format $format $mode $corner $setup_wns $setup_tns $setup_failing \
        $hold_wns $hold_tns $hold_failing $boundary_setup $boundary_hold $unannotated $seconds]
    }
  }
  puts $channel ""
  if {[llength $failures]} {
    puts $channel "FAIL"
    foreach failure $failures {
      puts $channel "  $failure"
    }
  } else {
    puts $channel "PASS: setup and hold met in every mode and corner"
  }
  close $channel
  puts [exec cat [file join $out summary.txt]]
  exit [expr {[llength $failures] > 0}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stem [file join $out ${mode}_$corner]
sta::set_thread_count $threads

# Inputs
set libraries $::env(FLAT_LIBS_$corner)
set netlists $::env(FLAT_NETLISTS)
set spef $::env(FLAT_SPEF)
set sdc $::env(FLAT_SDC)
set block_spef [expr {$block ne "" ? $::env(FLAT_BLOCK_SPEF) : ""}]
if {![llength $libraries] || ![llength $netlists]} {
  error "flat_timing: no Liberty or no netlist for $corner"
}
foreach file [concat $libraries $netlists [list $spef $sdc] $block_spef] {
  if {![file readable $file]} {
    error "flat_timing: missing $file"
  }
}

# Libraries and netlists
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $design] || ![sta::network_is_linked]} {
  error "flat_timing: $design does not link"
}

# Hardened blocks
set blocks {}
if {$block ne ""} {
  foreach instance [get_cells -hierarchical -filter "ref_name == $block"] {
    if {![get_property $instance is_hierarchical]} {
      error "flat_timing: [get_full_name $instance] is a library cell, not the netlist of $block"
    }
    lappend blocks [get_full_name $instance]
  }
  set blocks [lsort $blocks]
  if {[llength $blocks] != $::env(FLAT_BLOCK_COUNT)} {
    error "flat_timing: found [llength $blocks] instances of $block, expected $::env(FLAT_BLOCK_COUNT)"
  }
}

# Parasitics
# asap7 has one RC set, so every corner reads the same files.
read_spef $spef
foreach instance $blocks {
  read_spef -path $instance $block_spef
}

# Clock gates
# Shift mode holds every gate's test enable at 1, and OpenSTA then passes no clock edge through
# ICGx1, so the registers behind the gates would go untimed. We hold the test enables at 0
# instead, before the SDC places its port delays, so that the clock passes in every mode. The
# gates' enable checks then stay in shift mode too.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# Constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "flat_timing: no clock reaches [llength $unclocked] register clock pins, first [lindex $unclocked 0]"
}

# Annotation
# Drivers without a load (tie cells on spare pins, the tree's dummy loads, unused inputs) have
# no wire in the SPEF and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated_drivers {}
set found 0
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line]} {
    incr found
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "flat_timing: annotation report names $name, which is not a pin"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend unannotated_drivers $name
    }
  } elseif {[string trim $line] ne ""} {
    error "flat_timing: unparsed annotation line '$line'"
  }
}
if {$found != 2} {
  error "flat_timing: annotation report has no driver counts"
}

# Figures
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
if {abs($setup_wns) > 1 || abs($hold_wns) > 1} {
  error "flat_timing: no constrained path in $mode at $corner"
}
set figures [dict create \
  setup_wns [picoseconds $setup_wns] \
  setup_tns [picoseconds [sta::total_negative_slack_cmd max]] \
  setup_failing [sta::endpoint_violation_count max] \
  hold_wns [picoseconds $hold_wns] \
  hold_tns [picoseconds [sta::total_negative_slack_cmd min]] \
  hold_failing [sta::endpoint_violation_count min] \
  boundary_setup - \
  boundary_hold - \
  unannotated [llength $unannotated_drivers]]

# Reports
proc report {channel title args} {
  sta::redirect_string_begin
  report_checks {*}$args
  set text [sta::redirect_string_end]
  if {![regexp {\((MET|VIOLATED)\)} $text]} {
    error "flat_timing: empty report: $title"
  }
  puts $channel "$title\n"
  puts $channel $text
}

set channel [open $stem.rpt w]
puts $channel "Flat timing of $design, mode $mode, corner $corner"
if {$note ne ""} {
  puts $channel "Note: $note"
}
puts $channel "Liberty: [join $libraries "\n  "]"
puts $channel "Netlists: [join $netlists "\n  "]"
puts $channel "Parasitics: $spef"
foreach instance $blocks {
  puts $channel "  $block_spef at $instance"
}
puts $channel "Constraints: $sdc (SIGNOFF_MODE $mode), clocks propagated"
puts $channel "Port delays count from the mean clock arrival over every register of the flat netlist."
puts $channel "Clock gates have their test enable held at 0, so their clocks pass in shift mode too."
puts $channel ""
foreach check {setup hold} {
  puts $channel [format "%s: WNS %s ps, TNS %s ps, %s failing endpoints" [string totitle $check] \
    [dict get $figures ${check}_wns] [dict get $figures ${check}_tns] [dict get $figures ${check}_failing]]
}
puts $channel "Loaded drivers without parasitics: [llength $unannotated_drivers] (limit $unannotated_limit)"
foreach name [lrange $unannotated_drivers 0 19] {
  puts $channel "  $name"
}
puts $channel ""

# Paths across the block boundary
if {[llength $blocks]} {
  set boundary [get_pins -of_objects [get_cells $blocks]]
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $delay -sort_by_slack]
    if {![llength $ends]} {
      error "flat_timing: no $check path crosses the boundary of $block"
    }
    dict set figures boundary_$check [picoseconds [[lindex $ends 0] slack]]
    report $channel "Worst $check endpoints across $block boundaries" -through $boundary \
      -path_delay $delay -format end -group_path_count 20
    report $channel "Worst $check path across $block boundaries" -through $boundary \
      -path_delay $delay -fields {slew cap fanout} -digits 1
  }
}

# Worst paths
report $channel "Worst setup endpoints" -path_delay max -format end -group_path_count 20
report $channel "Worst setup path of each clock" -path_delay max -fields {slew cap fanout} -digits 1
report $channel "Worst hold endpoints" -path_delay min -format end -group_path_count 20
report $channel "Worst hold path of each clock" -path_delay min -fields {slew cap fanout} -digits 1
close $channel

if {[llength $unannotated_drivers] > $unannotated_limit} {
  error "flat_timing: [llength $unannotated_drivers] loaded drivers have no parasitics, limit $unannotated_limit"
}

set channel [open $stem.figures w]
puts $channel $figures
close $channel

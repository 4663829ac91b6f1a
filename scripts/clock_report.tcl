# Clock insertion delay, skew and tree slew of a routed database at one corner

set design $::env(CLOCK_DESIGN)
set spef $::env(CLOCK_SPEF)
set sdc $::env(CLOCK_SDC)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set libraries $::env(CLOCK_LIBS)
set report $::env(CLOCK_OUT)

# Inputs
if {![llength $libraries]} {
  error "clock_report: no Liberty for $corner"
}
foreach file [concat $libraries [list $design $spef $sdc]] {
  if {![file readable $file]} {
    error "clock_report: missing $file"
  }
}

# Database, parasitics and constraints
foreach library $libraries {
  read_liberty $library
}
read_db $design
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set top [[ord::get_db_block] getName]

# Slew limits
# The SDC's own limits are read back from write_sdc, which gives each one as a plain command.
set written [file rootname $report].sdc
write_sdc -digits 4 $written
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
file delete $written
set design_limit ""
set clock_limits {}
foreach line $lines {
  if {![string match "set_max_transition *" $line]} {
    continue
  }
  if {[regexp {^set_max_transition (\S+) \[current_design\]$} $line -> value]} {
    set design_limit $value
  } elseif {[string match "* -clock_path *" $line]} {
    if {![regexp {^set_max_transition -clock_path(?: -rise| -fall)? (\S+) \[get_clocks \{(\S+)\}\]$} $line -> value clock]} {
      error "clock_report: unparsed constraint '$line'"
    }
    if {![dict exists $clock_limits $clock] || $value < [dict get $clock_limits $clock]} {
      dict set clock_limits $clock $value
    }
  }
}

# Arrivals are nominal, so the OCV derates come out after the SDC is read.
unset_timing_derate

# Clock-tree pins
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set macros [$instance getName] 1
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set tree {}
set candidates [get_pins -of_objects [get_cells *]]
foreach clock [all_clocks] {
  lappend candidates {*}[get_property $clock sources]
}
foreach pin [lsort -unique $candidates] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set kind port
  } else {
    set instance [$pin instance]
    set cell [get_property $instance liberty_cell]
    if {[dict exists $macros [get_full_name $instance]]} {
      set kind macro
    } elseif {[dict exists $sinks $name]} {
      set kind register
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    } else {
      set kind gate
    }
  }
  foreach clock [get_property $pin clocks] {
    dict lappend tree [get_name $clock] [list $name $kind $pin]
  }
}
if {![dict size $tree]} {
  error "clock_report: no clock reaches a pin of $top"
}

# Annotation of the tree's nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ [a-z ]*unannotated drivers\.} $annotation] != 2} {
  error "clock_report: unreadable annotation report"
}
foreach {- name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "clock_report: annotation report names $name, which is not a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![sta::is_clock $pin] || $net eq ""} {
    continue
  }
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    error "clock_report: clock net at $name has no parasitics"
  }
}

# Insertion delay and skew
proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [format "%8d %8.1f %8.1f %8.1f %8.1f" [llength $values] $low \
    [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set channel [open $report w]
puts $channel "Clock report of $top, corner $corner, mode $mode"
puts $channel "Database: $design"
puts $channel "Parasitics: $spef"
puts $channel "Constraints: $sdc"
puts $channel "Liberty: [join $libraries "\n  "]"
puts $channel "Arrivals are the rising edge's, in ps, without the SDC's derates."
puts $channel "The tree is the same in shift mode, where only the clk period and the held test pins differ."
puts $channel ""
puts $channel [format "%-10s %-10s %8s %8s %8s %8s %8s" clock sinks count min mean max skew]
set failures {}
dict for {clock pins} $tree {
  set arrivals [dict create register {} macro {}]
  foreach entry $pins {
    lassign $entry name kind pin
    if {$kind in {register macro}} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        error "clock_report: $clock has no arrival at $name"
      }
      dict lappend arrivals $kind $arrival
    }
  }
  if {![llength [dict get $arrivals register]] && ![llength [dict get $arrivals macro]]} {
    error "clock_report: $clock reaches no register or macro clock pin"
  }
  foreach kind {register macro} {
    if {[llength [dict get $arrivals $kind]]} {
      puts $channel [format "%-10s %-10s %s" $clock ${kind}s [spread [dict get $arrivals $kind]]]
    }
  }
  if {[llength [dict get $arrivals register]] && [llength [dict get $arrivals macro]]} {
    puts $channel [format "%-10s %-10s %s" $clock both [spread [concat {*}[dict values $arrivals]]]]
  }
}

# Slew at every clock-tree pin
puts $channel ""
puts $channel "Worst slew at clock-tree pins, in ps"
puts $channel [format "%-10s %-10s %8s %8s  %s" clock pins count slew pin]
set worst_slew 0.0
set worst_pin ""
dict for {clock pins} $tree {
  set worst [dict create]
  foreach entry $pins {
    lassign $entry name kind pin
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_report: no slew at $name"
    }
    dict incr count $clock,$kind
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name]
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin "$name ($clock)"
    }
  }
  foreach kind {port buffer gate register macro} {
    if {[dict exists $worst $kind]} {
      lassign [dict get $worst $kind] slew name
      puts $channel [format "%-10s %-10s %8d %8.1f  %s" $clock ${kind}s [dict get $count $clock,$kind] $slew $name]
    }
  }
  if {[dict exists $clock_limits $clock]} {
    set limit [dict get $clock_limits $clock]
    lassign [lindex [lsort -real -index 0 -decreasing [dict values $worst]] 0] slew name
    if {$slew > $limit} {
      lappend failures [format "%s: slew %.1f ps at %s is over the clock-path limit of %.1f ps" $clock $slew $name $limit]
    }
  }
}

# Limits
puts $channel ""
puts $channel [format "Worst clock-tree slew: %.1f ps at %s" $worst_slew $worst_pin]
if {[dict size $clock_limits]} {
  dict for {clock limit} $clock_limits {
    puts $channel [format "Clock-path max transition of %s: %.1f ps" $clock $limit]
  }
} else {
  puts $channel "Clock-path max transition: none set in the SDC"
}
if {$design_limit ne ""} {
  puts $channel [format "Design max transition: %.1f ps" $design_limit]
  if {$worst_slew > $design_limit} {
    lappend failures [format "slew %.1f ps at %s is over the design limit of %.1f ps" $worst_slew $worst_pin $design_limit]
  }
}
puts $channel ""
if {[llength $failures]} {
  puts $channel "FAIL"
  foreach failure $failures {
    puts $channel "  $failure"
  }
} else {
  puts $channel "PASS: no clock-tree slew over a limit"
}
close $channel
puts [exec cat $report]
if {[llength $failures]} {
  exit 1
}

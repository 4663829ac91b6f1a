# Clock-gating report of one routed level, by unit (the first name of the instance path)
#
# Usage: GATING_DESIGN=final.odb GATING_OUT=report.txt openroad -no_init -no_splash -exit scripts/gating_report.tcl
# Findings are counted in the report, and the exit status is non-zero only when it can't be written.

proc fail {message} {
  puts stderr "gating_report: $message"
  puts "GATING REPORT ERROR"
  exit 2
}

foreach name {GATING_DESIGN GATING_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set design $::env(GATING_DESIGN)
set report_file $::env(GATING_OUT)
if {![file readable $design]} {
  fail "cannot read $design"
}

read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}
set level [$block getName]

proc is_gate {master} {
  return [regexp {^ICGx} [$master getName]]
}

proc is_register {master} {
  return [expr {[$master getType] eq "CORE" && [$master isSequential] && ![is_gate $master]}]
}

# The one signal input of a buffer, inverter or delay cell, or "" for any other cell
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock root of a net and the gates passed on the way, through buffers and clock gates
set clock_paths [dict create]
proc clock_path {net} {
  global clock_paths
  set visited {}
  set gates {}
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      set root open
      break
    }
    set name [$net getName]
    if {[dict exists $clock_paths $name]} {
      lassign [dict get $clock_paths $name] root tail
      lappend gates {*}$tail
      break
    }
    lappend visited $name $gates
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root undriven
      break
    }
    set inst [$driver getInst]
    if {[is_gate [$inst getMaster]]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input $inst]
    if {$input eq ""} {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    set net [$input getNet]
  }
  if {$root eq ""} {
    set root "deeper than 64 cells"
  }
  # Each visited net sees the gates found below it on the way up.
  foreach {name before} $visited {
    dict set clock_paths $name [list $root [lrange $gates [llength $before] end]]
  }
  return [list $root $gates]
}

proc unit_of {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return "(top of level)"
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

# Register names keep Yosys's cell type as a suffix ($_SDFFE_PP0P_), which tells whether the
# register still had an enable when it was mapped.
proc yosys_type {name} {
  if {[regexp {\$_([A-Z]+)_[A-Z0-9]*_?$} $name -> type]} {
    return $type
  }
  return ""
}

proc register_group {name} {
  regsub {\$_[A-Z]+_[A-Z0-9]*_?$} $name "" name
  set name [string map {\\ ""} $name]
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# Registers and gates by unit
set units [dict create]
set ungated [dict create]
set gate_count 0
set register_count 0
set gated_count 0
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit [unit_of $name]
  if {[is_gate $master]} {
    incr gate_count
    dict update units $unit entry {
      dict incr entry gates
    }
    continue
  }
  if {![is_register $master]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    fail "$name ([$master getName]) has no CLK pin"
  }
  lassign [clock_path [$clock getNet]] root gates
  dict incr roots $root
  incr register_count
  dict update units $unit entry {
    dict incr entry registers
    if {[llength $gates]} {
      dict incr entry gated
    }
  }
  if {[llength $gates]} {
    incr gated_count
    continue
  }
  set group [register_group $name]
  dict update ungated $group entry {
    dict incr entry count
    dict set entry types [yosys_type $name] 1
    dict set entry root $root
  }
}
if {!$register_count} {
  fail "$design has no registers"
}

# Reasons for ungated groups
# The pass-through bus has no valid, so its stages load every cycle and are not gated, and a
# synchronizer stage must sample every edge. Both are named in the plan's units. Any other group
# is explained only by its Yosys type: one without an enable loads every cycle.
set rows {}
set findings {}
dict for {group entry} $ungated {
  set types [lsort [dict keys [dict get $entry types]]]
  set with_enable {}
  foreach type $types {
    if {$type eq "" || [string match *E $type]} {
      lappend with_enable $type
    }
  }
  if {[string match u_pass_through.* $group]} {
    set reason "pass-through stage, the bus has no valid"
  } elseif {[regexp {\.sync_stage\[} $group]} {
    set reason "synchronizer stage, samples every edge"
  } elseif {![llength $with_enable]} {
    set reason "no enable after synthesis, loads every cycle"
  } else {
    set reason "no reason (has an enable but no clock gate)"
    lappend findings "$group: enable ([join $types ,]) but no clock gate, registers: [dict get $entry count]"
  }
  set type_text [join [lmap type $types {expr {$type eq "" ? "unknown" : $type}}] ,]
  lappend rows [list $group [dict get $entry count] $type_text [dict get $entry root] $reason]
}

# Report
set channel [open $report_file w]
puts $channel "Clock-gating report of $level, written by scripts/gating_report.tcl"
puts $channel "Design $design"
puts $channel ""
puts $channel [format "%-30s %7d" "Registers" $register_count]
puts $channel [format "%-30s %7d  %6.2f%%" "Behind a clock gate" $gated_count [expr {100.0 * $gated_count / $register_count}]]
puts $channel [format "%-30s %7d" "Clock gates" $gate_count]
dict for {root count} $roots {
  puts $channel [format "%-30s %7d" "Registers on $root" $count]
}
puts $channel ""
puts $channel "By unit"
puts $channel [format "%-28s %9s %7s %7s %6s" unit registers gated share gates]
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  set registers [expr {[dict exists $entry registers] ? [dict get $entry registers] : 0}]
  set gated [expr {[dict exists $entry gated] ? [dict get $entry gated] : 0}]
  set gates [expr {[dict exists $entry gates] ? [dict get $entry gates] : 0}]
  set share [expr {$registers ? [format "%.1f%%" [expr {100.0 * $gated / $registers}]] : "-"}]
  puts $channel [format "%-28s %9d %7d %7s %6d" $unit $registers $gated $share $gates]
}
puts $channel ""
puts $channel "Ungated registers"
puts $channel [format "%-52s %6s %-14s %-9s %s" group count "Yosys type" clock reason]
if {![llength $rows]} {
  puts $channel "none"
}
foreach row [lsort -index 0 $rows] {
  puts $channel [format "%-52s %6d %-14s %-9s %s" {*}$row]
}
puts $channel ""
puts $channel "Findings: [llength $findings]"
foreach finding $findings {
  puts $channel "  $finding"
}
close $channel

puts [format "gating_report: %s, %d of %d registers behind %d clock gates (%.2f%%), %d ungated groups, %d findings, report in %s" \
  $level $gated_count $register_count $gate_count [expr {100.0 * $gated_count / $register_count}] \
  [llength $rows] [llength $findings] $report_file]

# Scan report of one routed level
#
# Usage: SCAN_DESIGN=final.odb SCAN_CHAINS=scan_chains.txt SCAN_OUT=report.txt \
#        [SCAN_BLOCK_CHAINS=bank/scan_chains.txt] openroad -no_init -no_splash -exit scripts/scan_report.tcl
# SCAN_BLOCK_CHAINS gives the lengths of the chains inside hardened blocks. Findings are counted
# in the report, and the exit status is non-zero only when it can't be written.

proc fail {message} {
  puts stderr "scan_report: $message"
  puts "SCAN REPORT ERROR"
  exit 2
}

foreach name {SCAN_DESIGN SCAN_CHAINS SCAN_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set design $::env(SCAN_DESIGN)
set chain_file $::env(SCAN_CHAINS)
set report_file $::env(SCAN_OUT)
set block_chain_file ""
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
  set block_chain_file $::env(SCAN_BLOCK_CHAINS)
}
foreach path [concat [list $design $chain_file] $block_chain_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Chains as recorded by the stitcher
proc read_chains {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set chains [dict create]
  set current ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out length]} {
      dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out length $length members {}]
      set current $chain
    } elseif {[string match "chain *" $line] || $current eq ""} {
      fail "$path: unparsed line '$line'"
    } else {
      dict with chains $current {
        lappend members $line
      }
    }
  }
  if {![dict size $chains]} {
    fail "$path lists no chains"
  }
  dict for {chain entry} $chains {
    if {[llength [dict get $entry members]] != [dict get $entry length]} {
      fail "$path: chain $chain has [dict get $entry length] flops in its header and [llength [dict get $entry members]] listed"
    }
  }
  return $chains
}

set chains [read_chains $chain_file]
set block_chains [dict create]
if {$block_chain_file ne ""} {
  set block_chains [read_chains $block_chain_file]
}

read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}
set level [$block getName]

# Cell kinds
proc kind {master} {
  set name [$master getName]
  if {[regexp {^ICGx} $name]} {
    return gate
  }
  if {[regexp {^SDF[HL]x} $name]} {
    return scan
  }
  if {[regexp {^(DHLx|DLLx)} $name]} {
    return latch
  }
  if {[$master getType] eq "CORE" && [$master isSequential]} {
    return flop
  }
  if {[$master getType] eq "BLOCK"} {
    return block
  }
  return other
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

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Clock root of a clock net, through buffers and clock gates
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set path {}
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      set root "open"
      break
    }
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
      set root [dict get $clock_roots $name]
      break
    }
    lappend path $name
    set port [input_port $net]
    if {$port ne ""} {
      set root $port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "undriven"
      break
    }
    set inst [$driver getInst]
    if {[kind [$inst getMaster]] eq "gate"} {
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
  foreach name $path {
    dict set clock_roots $name $root
  }
  return $root
}

# Source of a scan input: the flop or port that reaches it through buffers, inverters and
# lockup latches. Returns {source latches}.
proc scan_source {net} {
  set latches {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list open $latches]
    }
    set port [input_port $net]
    if {$port ne ""} {
      return [list $port $latches]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven $latches]
    }
    set inst [$driver getInst]
    switch -- [kind [$inst getMaster]] {
      scan - flop {
        return [list [$inst getName] $latches]
      }
      block {
        return [list "[$inst getName]/[[$driver getMTerm] getName]" $latches]
      }
      latch {
        lappend latches [$inst getName]
        set net [[$inst findITerm D] getNet]
        continue
      }
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return [list "[$inst getName] ([[$inst getMaster] getName])" $latches]
    }
    set net [$input getNet]
  }
  return [list "deeper than 64 cells" $latches]
}

# Block pins that a scan input port reaches through buffers
proc block_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[kind [$inst getMaster]] eq "block"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[set input [single_input $inst]] ne "" && $input eq $iterm} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Registers of this level
set registers [dict create]
set latch_count 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [kind $master] {
    scan - flop {
      dict set registers [$inst getName] $inst
    }
    latch {
      incr latch_count
    }
    block {
      lappend blocks $inst
    }
  }
}
if {![dict size $registers]} {
  fail "$design has no flops"
}

# Chain membership and links
set findings {}
set on_chain [dict create]
set chain_rows {}
dict for {chain entry} $chains {
  set members [dict get $entry members]
  set clocks [dict create]
  set lockups {}
  set broken 0
  set previous [dict get $entry scan_in]
  set index 0
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend findings "chain $chain: $name is not in the design"
      set broken 1
      set previous ""
      continue
    }
    if {[dict exists $on_chain $name]} {
      lappend findings "chain $chain: $name is also on chain [dict get $on_chain $name]"
    }
    dict set on_chain $name $chain
    if {[kind [$inst getMaster]] ne "scan"} {
      lappend findings "chain $chain: $name is a [[$inst getMaster] getName], not a scan flop"
      set broken 1
    }
    dict incr clocks [clock_root [[$inst findITerm CLK] getNet]]
    set si [$inst findITerm SI]
    if {$si ne "NULL"} {
      lassign [scan_source [$si getNet]] source latches
      lappend lockups {*}$latches
      if {$previous ne "" && $source ne $previous} {
        lappend findings "chain $chain: SI of $name (position $index) comes from $source, not from $previous"
        set broken 1
      }
    }
    set previous $name
    incr index
  }
  set scan_out [$block findBTerm [dict get $entry scan_out]]
  if {$scan_out eq "NULL"} {
    lappend findings "chain $chain: no port [dict get $entry scan_out]"
    set broken 1
  } else {
    lassign [scan_source [$scan_out getNet]] source latches
    lappend lockups {*}$latches
    if {$source ne $previous} {
      lappend findings "chain $chain: [dict get $entry scan_out] comes from $source, not from $previous"
      set broken 1
    }
  }
  if {[dict size $clocks] != 1} {
    lappend findings "chain $chain mixes clocks: $clocks"
  }
  lappend chain_rows [list $chain [dict get $entry scan_in] [dict get $entry scan_out] \
    [llength $members] [join [dict keys $clocks] ,] [llength $lockups] [expr {$broken ? "broken" : "ok"}]]
}

# Chains through hardened blocks: scan ports that no chain of this level uses
set block_rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> bit] || [dict exists $chains $bit]} {
    continue
  }
  set pins [block_loads [$bterm getNet]]
  if {[llength $pins] != 1} {
    lappend findings "$name reaches {$pins}, not one block scan input"
    continue
  }
  set pin [lindex $pins 0]
  lassign [split $pin /] instance block_input
  set inst [$block findInst $instance]
  set clock [clock_root [[$inst findITerm clk] getNet]]
  set out_port "scan_out\[$bit\]"
  set out_bterm [$block findBTerm $out_port]
  set out_pin "none"
  if {$out_bterm ne "NULL"} {
    lassign [scan_source [$out_bterm getNet]] out_pin latches
    if {[llength $latches]} {
      lappend findings "$out_port passes latches $latches"
    }
  }
  if {![regexp {^(.*)/scan_out\[(\d+)\]$} $out_pin -> out_instance out_bit] || $out_instance ne $instance
      || "scan_in\[$out_bit\]" ne $block_input} {
    lappend findings "$name enters $pin but $out_port comes from $out_pin"
  }
  set length "-"
  if {[regexp {\[(\d+)\]$} $block_input -> block_bit] && [dict exists $block_chains $block_bit]} {
    set length [dict get $block_chains $block_bit length]
  }
  lappend block_rows [list $bit $name $out_port $pin $length $clock]
}

# Flops off every chain, and their reasons
# The wrappers ipt_sync and ipt_reset_sync name their two stages sync_stage, and those stay plain
# flops so that no chain ends on a synchronizer.
set off_rows {}
set scan_count 0
set off_count 0
dict for {name inst} $registers {
  set master [[$inst getMaster] getName]
  if {[kind [$inst getMaster]] eq "scan"} {
    incr scan_count
  }
  if {[dict exists $on_chain $name]} {
    continue
  }
  incr off_count
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {[kind [$inst getMaster]] eq "scan"} {
    set reason "no reason (scan flop left off every chain)"
    lappend findings "$name is a scan flop on no chain"
  } elseif {[regexp {\.sync_stage\\?\[[01]\\?\]} $name]} {
    set reset_pin [$inst findITerm RESETN]
    if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
      set reason "reset synchronizer stage, bypassed by test_mode"
    } else {
      set reason "handshake synchronizer stage"
    }
  } else {
    set reason "no reason"
    lappend findings "$name is a plain flop with no documented reason"
  }
  lappend off_rows [list $name $master $clock $reason]
}

# Report
set flop_count [dict size $registers]
set chained [dict size $on_chain]
set channel [open $report_file w]
puts $channel "Scan report of $level, written by scripts/scan_report.tcl"
puts $channel "Design $design"
puts $channel "Chains $chain_file"
puts $channel ""
puts $channel [format "%-34s %7d" "Flops" $flop_count]
puts $channel [format "%-34s %7d  %6.2f%%" "On a scan chain" $chained [expr {100.0 * $chained / $flop_count}]]
puts $channel [format "%-34s %7d" "Scan flops" $scan_count]
puts $channel [format "%-34s %7d" "Flops off every chain" $off_count]
puts $channel [format "%-34s %7d" "Latches" $latch_count]
puts $channel [format "%-34s %7d" "Chains of this level" [dict size $chains]]
puts $channel [format "%-34s %7d" "Chains through hardened blocks" [llength $block_rows]]
puts $channel ""
puts $channel "Chains of this level"
puts $channel [format "%-6s %-14s %-14s %7s %-10s %7s %s" chain scan_in scan_out length clock lockups links]
foreach row $chain_rows {
  puts $channel [format "%-6s %-14s %-14s %7d %-10s %7d %s" {*}$row]
}
if {[llength $block_rows]} {
  puts $channel ""
  puts $channel "Chains through hardened blocks"
  puts $channel [format "%-6s %-14s %-14s %-24s %7s %s" chain scan_in scan_out "block pin" length clock]
  foreach row [lsort -integer -index 0 $block_rows] {
    puts $channel [format "%-6s %-14s %-14s %-24s %7s %s" {*}$row]
  }
}
puts $channel ""
puts $channel "Flops off every chain"
if {![llength $off_rows]} {
  puts $channel "none"
}
foreach row [lsort -index 0 $off_rows] {
  puts $channel [format "%-56s %-26s %-10s %s" {*}$row]
}
puts $channel ""
puts $channel "Findings: [llength $findings]"
foreach finding $findings {
  puts $channel "  $finding"
}
close $channel

puts [format "scan_report: %s, %d of %d flops on %d chains (%.2f%%), %d off, %d through blocks, %d findings, report in %s" \
  $level $chained $flop_count [dict size $chains] [expr {100.0 * $chained / $flop_count}] $off_count \
  [llength $block_rows] [llength $findings] $report_file]

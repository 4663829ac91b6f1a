# Scan input isolation of a partition or of the top (openroad, database in SCAN_DB)
# Passes when every scan_in port reaches only SI pins of scan flops, through buffers and
# inverters, and every such flop's SE comes from scan_en through buffers and an even number of
# inverters. With scan_en at 0 the design then captures nothing from scan_in. At the top,
# SCAN_BLOCKS names the hardened blocks whose own scan_in pins end a search: their inside is
# proved by this script on the block's own database.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set failures {}
set proven_blocks [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : {}}]
set block_pins 0

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  if {[regexp {^SDF} $master]} {
    return scan_flop
  }
  return other
}

# Scan inputs forward
set scan_flops {}
set inputs 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  incr inputs
  set pending [list [$bterm getNet]]
  set visited 0
  while {[llength $pending] && $visited < 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr visited
    foreach other [$net getBTerms] {
      if {$other ne $bterm} {
        lappend failures "[$bterm getName] reaches port [$other getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [kind $inst] {
        buffer - inverter {
          lappend pending [[signal_pin $inst OUTPUT] getNet]
        }
        scan_flop {
          if {[[$iterm getMTerm] getName] ne "SI"} {
            lappend failures "[$bterm getName] reaches pin [[$iterm getMTerm] getName] of [$inst getName]"
          } else {
            lappend scan_flops $inst
          }
        }
        default {
          if {[[$inst getMaster] getName] in $proven_blocks && [string match {scan_in*} [[$iterm getMTerm] getName]]} {
            incr block_pins
          } else {
            lappend failures "[$bterm getName] reaches [[$inst getMaster] getName] [$inst getName]"
          }
        }
      }
    }
  }
  if {[llength $pending]} {
    lappend failures "[$bterm getName] fans out through more than 64 nets"
  }
}

# Scan enables backward
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  set inversions 0
  set found 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set found [expr {[[lindex $ports 0] getName] eq "scan_en"}]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set type [kind $inst]
    if {$type eq "inverter"} {
      incr inversions
    } elseif {$type ne "buffer"} {
      break
    }
    set net [[signal_pin $inst INPUT] getNet]
  }
  if {!$found} {
    lappend failures "SE of [$flop getName] does not come from scan_en through buffers"
  } elseif {$inversions % 2} {
    lappend failures "SE of [$flop getName] is scan_en inverted"
  }
}

if {!$inputs || [llength $scan_flops] + $block_pins == 0} {
  lappend failures "no scan input reaches a scan flop ($inputs scan inputs)"
}
foreach failure $failures {
  puts "scan isolation: $failure"
}
if {[llength $failures]} {
  puts "scan isolation: FAIL, [llength $failures] findings in $::env(SCAN_DB)"
  exit 1
}
puts "scan isolation: PASS, $inputs scan inputs reach only SI of [llength $scan_flops] scan flops, each SE from scan_en, and $block_pins scan inputs of [join $proven_blocks {, }] blocks"

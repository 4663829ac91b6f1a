# Netlist walks shared by the placement hooks

namespace eval fp {
  proc signal_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
        lappend terms $iterm
      }
    }
    return $terms
  }

  # A buffer or inverter: one input, one output, no state
  proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && [$master getType] eq "CORE"
      && [llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}]
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  # Cells from a port to its register, through buffers and inverters
  proc port_chain {bterm} {
    set net [$bterm getNet]
    set chain {}
    while {[llength $chain] < 6} {
      if {[$bterm getIoType] eq "INPUT"} {
        set sinks [loads $net]
        if {[llength $sinks] != 1} {
          break
        }
        set inst [[lindex $sinks 0] getInst]
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
      }
      lappend chain $inst
      if {[[$inst getMaster] isSequential]} {
        return $chain
      }
      if {![is_repeater $inst]} {
        break
      }
      if {[$bterm getIoType] eq "INPUT"} {
        set net [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      } else {
        set net [[lindex [signal_terms $inst INPUT] 0] getNet]
      }
    }
    error "netlist: no register behind port [$bterm getName]"
  }

  # Buffers and inverters from a register's output to the next register, and the net that
  # reaches that register
  proc register_chain {register} {
    set net [[lindex [signal_terms $register OUTPUT] 0] getNet]
    set chain {}
    while {[llength $chain] < 6} {
      set sinks [loads $net]
      if {[llength $sinks] != 1} {
        break
      }
      set inst [[lindex $sinks 0] getInst]
      if {[[$inst getMaster] isSequential]} {
        return [list $chain $net]
      }
      if {![is_repeater $inst]} {
        break
      }
      lappend chain $inst
      set net [[lindex [signal_terms $inst OUTPUT] 0] getNet]
    }
    error "netlist: no single register after [$register getName]"
  }

  # Registers that a port reaches through combinational cells: the first ones behind an input,
  # the last ones ahead of an output. Banks end the search.
  proc port_registers {bterm} {
    set direction [$bterm getIoType]
    set front [list [$bterm getNet]]
    set seen {}
    set registers {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        dict set seen [$net getName] 1
        if {$direction eq "INPUT"} {
          set cells [loads $net]
        } else {
          set driver [$net getFirstOutput]
          set cells [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach iterm $cells {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            dict set registers [$inst getName] $inst
            continue
          }
          foreach term [signal_terms $inst [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]] {
            lappend next [$term getNet]
          }
        }
      }
      set front $next
    }
    return [dict values $registers]
  }
}

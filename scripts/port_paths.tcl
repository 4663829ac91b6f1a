# Worst setup path from each group of input ports of a routed level, at one corner
# A reading for the run records (make -C flow port-paths), not a sign-off figure: sign-off's
# slack check judges these paths. The SDC is read after the parasitics, so that the port
# budgets count from the register mean as in sign-off. The first group's worst path is written
# out in full, with the clock paths expanded.

set design $::env(PATHS_DESIGN)
set spef $::env(PATHS_SPEF)
set sdc $::env(PATHS_SDC)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set libraries $::env(PATHS_LIBS)
set groups $::env(PATHS_FROM)
set report $::env(PATHS_OUT)

# Inputs
if {![llength $libraries]} {
  error "port_paths: no Liberty for $corner"
}
if {![llength $groups]} {
  error "port_paths: no port group given"
}
foreach file [concat $libraries [list $design $spef $sdc]] {
  if {![file readable $file]} {
    error "port_paths: missing $file"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $design
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Slack comes back in the Liberty's time unit, which must be the picosecond of ASAP7.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "port_paths: time unit [sta::unit_scale time] s, not 1 ps"
}

set channel [open $report w]
puts $channel "# Worst setup path from each input group at $corner in $mode, on $design with $spef"
puts $channel "# written by scripts/port_paths.tcl (make -C flow port-paths)"
foreach group $groups {
  set ports [get_ports -quiet $group]
  if {![llength $ports]} {
    error "port_paths: no port matches $group"
  }
  set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "port_paths: no timed path from $group"
  }
  set path [lindex $paths 0]
  set line [format "PATHS %s %s: slack %+.1f ps, %s -> %s" $corner $group \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $channel $line
}
close $channel

# The first group's worst path in full
set first [lindex $groups 0]
report_checks -from [get_ports $first] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
puts "port_paths: $report"

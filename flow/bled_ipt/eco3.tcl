# Third post-route repair round of the finished top
# Run through ORFS 'run' with FLOW_VARIANT=eco3 and ECO_SOURCE at the results folder of the
# second round (variant eco2). It runs eco2.tcl's steps without the clock stage.
#
# The clock stage edits the tree in the database, and the extracted parasitics that are read
# again after it still hold each edited clock net as it was: a new load on such a net is read as
# if it stood at the driver, and a new net has no wire at all. The repair after it therefore saw
# the edited branches early and fast. In the second round (run bled_ipt_eco_2) it reached +11.9 ps
# of setup at SS and +15.0 ps of hold at FF, and the fresh extraction after routing read -36.7 ps
# and -21.1 ps, the hold misses on registers of lookup port 0's entries behind the nets that the
# clock stage had fanned out. The clock now meets its targets on that extraction (port registers
# within 32.1 ps of the register mean, no clock pin over 62 ps of slew at SS), so this round
# repairs only the data paths, on an extraction that holds every net as routed; the nets that
# its repair changes are estimated by the resizer, as in the earlier rounds.

set eco2_file [file join [file dirname [info script]] eco2.tcl]
set channel [open $eco2_file]
set text [read $channel]
close $channel
set clock_stage {eco_clock::balance_fanned 30.0 62.0 100.0 8
read_parasitics $spef
timing_summary clock
}
if { [string first $clock_stage $text] < 0 } {
  error "eco3: the clock stage of eco2.tcl was not found"
}
set text [string map [list $clock_stage "puts \"ECO: clock stage left out in this round\"\n"] $text]
# eco2.tcl finds its clock procedures beside itself; so does this script.
eval $text

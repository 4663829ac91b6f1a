# Hand-off views of the routed bank at one corner
# Run through ORFS 'run' with CORNERS set to one corner and SIGNOFF_MODE=views. With several
# corners in one session every view got the slow clock-to-output, so each corner has its own.
# The views keep the SDC's derates. The abstract LEF is written with the slow view.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The early views come from the clock tree's database on placement estimates, for the top's
# placement while the bank is routed (VIEWS_DESIGN=4_cts.odb, VIEWS_ESTIMATE=1).
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "6_final.odb"}]
read_db $::env(RESULTS_DIR)/$design

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
if { [info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1" } {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the view, and the top brings its own.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views: one corner a session, not $corner"
}
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name ipt_bank_$corner -cell_name ipt_bank \
  [file join $::env(VIEWS_DIR) ipt_bank_$corner.lib]
puts "Views: [file join $::env(VIEWS_DIR) ipt_bank_$corner.lib]"

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) ipt_bank.lef]
  puts "Views: [file join $::env(VIEWS_DIR) ipt_bank.lef]"
}

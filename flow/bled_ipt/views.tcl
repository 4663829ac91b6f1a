# Hand-off views of the routed top at one corner
# Run through ORFS 'run' with CORNERS set to one corner and SIGNOFF_MODE=views, as for the bank,
# because a session with several corners gives every view the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional mode
# The SDC's views mode is the flow's less the port drivers, with the test pins free. The chip
# times this view in function, so the pins get func's values here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the view, and the chip brings its own.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views: one corner a session, not $corner"
}
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name bled_ipt_$corner -cell_name bled_ipt \
  [file join $::env(VIEWS_DIR) bled_ipt_$corner.lib]
puts "Views: [file join $::env(VIEWS_DIR) bled_ipt_$corner.lib]"

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) bled_ipt.lef]
  puts "Views: [file join $::env(VIEWS_DIR) bled_ipt.lef]"
}

# ipt_bank constraints, in ps and fF
# SIGNOFF_MODE selects func or shift. The flow runs without it, as func with scan_en left free,
# and the timing views are written in mode views, which is the flow's less the port drivers.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {flow func shift views}} {
    error "ipt_bank.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# Scan enable is held at its mode's value for sign-off. The flow leaves it free so that
# shift paths get hold repair too.
if {$sdc_mode eq "func"} {
    # Functional operation never shifts.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift holds the enable high for the whole mode.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# write_timing_model counts a port's driving cell into every arc of a view, so the views
# leave the ports undriven.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has only a typical view, so it carries 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Boundary budgets
# A path that crosses the bank edge has about 765 ps of logic and wire once clock-to-output,
# setup, uncertainty and derate are paid. Inputs land on first-stage registers and outputs
# leave bank flops, so we keep 135 ps on each side for the route between pin and register.
# The input check also pays the 5% derate on the 300 ps clock tree, so the top gets 610 ps
# for inputs and 630 ps for outputs.
#   input delay  = top clock-to-output 120 + 610 * 1.05                    = 760
#   output delay = 630 * 1.05 + top setup 25                                = 690
#   input check  = 760 + 135 * 1.05 + setup 25 + uncertainty 30 + 300 * 0.1 = 987 < 1000
#   output check = 120 + 135 * 1.05 + 690 + uncertainty 30                  = 982 < 1000
# The four valid inputs open clock gates, whose clock pins sit 160 ps ahead of the registers
# and need 70 ps of setup. The top drives them straight from flops, so they get 500 ps.
#   valid delay  = top clock-to-output 120 + 360 * 1.05                    = 500
# rst_n comes from the top's reset register and scan_en from the top's port. Both fan out to
# every flop here, so the top keeps 400 ps for them and the bank's buffer tree gets the rest.
# Hold budgets start at the mean clock arrival with nothing credited from the top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set valid_inputs [get_ports {req0_valid req1_valid cmd_valid cfg_valid}]
set core_inputs [get_ports {req0_key req0_bucket* req0_index req1_key req1_bucket* req1_index cmd_op cmd_key cmd_payload cfg_write cfg_addr cfg_wdata clear_start scan_in}]
set broadcast_inputs [get_ports {rst_n scan_en}]
set core_outputs [get_ports {ans_* hold cmd_ready sts_* cfg_ack cfg_err cfg_rdata busy clear_busy scan_out}]

# Lookup, update, configuration and scan inputs
set_input_delay {*}$core -max 760 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Valid inputs
set_input_delay {*}$core -max 500 $valid_inputs
set_input_delay {*}$core -min 0 $valid_inputs

# Reset and scan enable
set_input_delay {*}$core -max 400 $broadcast_inputs
set_input_delay {*}$core -min 0 $broadcast_inputs

# Answers, status, configuration reads and scan outputs
set_output_delay {*}$core -max 690 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

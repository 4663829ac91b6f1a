# bled_ipt constraints, in ps and fF
# SIGNOFF_MODE selects func or shift. The flow runs without it, as func with the test pins left free,
# and the timing views are written in mode views, which is the flow's less the port drivers.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {flow func shift views}} {
    error "bled_ipt.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# Test mode
# The test pins hold their mode's values for sign-off. The flow leaves them free so that shift
# and reset-bypass paths get repaired too.
if {$sdc_mode eq "func"} {
    # Functional operation never shifts.
    set_case_analysis 0 [get_ports scan_en]
    # The scan ports carry no data in functional operation. Each scan_in port reaches only SI
    # pins of scan flops whose SE follows scan_en through buffers, or a bank's scan_in pin, behind
    # which the same holds inside the bank, so with scan_en at 0 nothing captures it. The
    # timing views and the cells' SI arcs time it whatever scan_en is. scripts/scan_isolation.tcl
    # proves it on the top's and the bank's final databases (make -C flow top-scan-isolation).
    set_false_path -from [get_ports scan_in*]
    # scan_out ports show the chains' last flops, which mean nothing outside shift. The
    # interface leaves them undefined in functional operation (doc/interface.rst, table of
    # clocks, resets and test), and shift mode times them at 10 ns.
    set_false_path -to [get_ports scan_out*]
    # Functional operation keeps the reset synchronizers in the path.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift holds the enable high for the whole mode.
    set_case_analysis 1 [get_ports scan_en]
    # Scan test bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow leaves the test pins free so that shift paths get hold repair. Sign-off holds
    # both constant in every mode, so the flow does not time the pins' own paths either.
    set_false_path -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
# write_timing_model counts a port's driving cell into every arc of a view, so the views
# leave the ports undriven.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Slew limit
# The bank's timing view carries no slew limit, so a net that ends only on bank pins would
# never be buffered. The whole design gets the library's default limit of 320 ps, which every
# standard-cell pin has already.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has only a typical view, so it carries 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# Lookup and update ports, south edge
set lookup_inputs [get_ports {lk0_req_valid lk0_req_data lk0_rsp_ready lk1_req_valid lk1_req_data lk1_rsp_ready upd_cmd_valid upd_cmd_data upd_sts_ready}]
set lookup_outputs [get_ports {lk0_req_ready lk0_rsp_valid lk0_rsp_data lk1_req_ready lk1_rsp_valid lk1_rsp_data upd_cmd_ready upd_sts_valid upd_sts_data}]
set_input_delay {*}$core -max 400 $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set_output_delay {*}$core -max 400 $lookup_outputs
set_output_delay {*}$core -min 0 $lookup_outputs

# Pass-through bus, west in and east out
set_input_delay {*}$core -max 450 [get_ports pt_in_data]
set_input_delay {*}$core -min 0 [get_ports pt_in_data]
set_output_delay {*}$core -max 450 [get_ports pt_out_data]
set_output_delay {*}$core -min 0 [get_ports pt_out_data]

# Register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata}]
set_input_delay {*}$mgmt -max 5000 $register_inputs
set_input_delay {*}$mgmt -min 0 $register_inputs
set_output_delay {*}$mgmt -max 5000 $register_outputs
set_output_delay {*}$mgmt -min 0 $register_outputs

# Scan ports
# Chains 0 to 39 run on clk and chain 40 on mgmt_clk. They get the lookup ports' budget on
# clk and the register port's on mgmt_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$mgmt -max 5000 [get_ports {scan_in[40]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$mgmt -max 5000 [get_ports {scan_out[40]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[40]}]

# Test controls
# scan_en and test_mode come from the tester's own registers and reach every bank, so the
# top keeps 200 ps for its pads and each bank receives them by 400 ps.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 200 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# Resets
# rst_n and mgmt_rst_n assert asynchronously and release through a synchronizer in their own
# domain, so they carry no input delay, only a bound on the way to the first stage.
# Core reset release must reach its synchronizer within one clk period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# Management reset release must reach its synchronizer within one mgmt_clk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports mgmt_rst_n]
# Core reset release is resynchronized, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# Management reset release is resynchronized, so it has no hold requirement.
set_false_path -hold -from [get_ports mgmt_rst_n]

# Clock-domain crossing
# clk and mgmt_clk are asynchronous. The register handshake is the only crossing: request and
# acknowledge pass two-flop synchronizers, and the held data stays still for at least two
# receiving cycles before it is sampled. One core period on every path between the clocks keeps
# each transfer well inside that window.
# Request, held write data and address into the core domain arrive within one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Acknowledge and held read data into the management domain arrive within one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks mgmt_clk]
# The core side samples held data only after the synchronized request, so no hold check.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The management side samples held data only after the synchronized acknowledge, so no hold check.
# The register core loads the read data only in an access and takes no request for 32 cycles
# after a core reset, so the data also stay still across a reset until that capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

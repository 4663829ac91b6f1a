name,figure,value
bled_ipt,bench_cycles,40914
bled_ipt,bench_lookup_latency,11
bled_ipt,bench_lookups_per_cycle,1.8679
bled_ipt,bench_passthrough_latency,2
bled_ipt,bench_workload_end_ns,38381
bled_ipt,bench_workload_start_ns,18381
bled_ipt,cell_area_um2,7991.46
bled_ipt,core_area_um2,151743
bled_ipt,die_area_um2,151743
bled_ipt,excepted_endpoints,438
bled_ipt,exceptions,14
bled_ipt,hold_slack_ns,0.006137
bled_ipt,max_delays_ns,11
bled_ipt,period_ns,1
bled_ipt,power_mw,202.959
bled_ipt,setup_slack_ns,0.009768
bled_ipt,synth_cells,28205
bled_ipt,timed_endpoints,37326
bled_ipt,wire_length_um,1.11379e+06
ipt_bank,bench_cycles,40914
ipt_bank,bench_lookup_latency,11
ipt_bank,bench_lookups_per_cycle,1.8679
ipt_bank,bench_passthrough_latency,2
ipt_bank,bench_workload_end_ns,38381
ipt_bank,bench_workload_start_ns,18381
ipt_bank,cell_area_um2,2830.44
ipt_bank,core_area_um2,10421.1
ipt_bank,die_area_um2,11342.4
ipt_bank,excepted_endpoints,0
ipt_bank,exceptions,2
ipt_bank,hold_slack_ns,0.00404
ipt_bank,period_ns,1
ipt_bank,power_mw,38.2026
ipt_bank,setup_slack_ns,0.012723
ipt_bank,synth_cells,15003
ipt_bank,timed_endpoints,14932
ipt_bank,wire_length_um,188755

# Bled-IPT top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 1.0 GHz in function, 100 MHz scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Management clock: 100 MHz, asynchronous to the core clock.
[[timing.clock]]
name = "mgmt_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Lookup and update ports, south edge.
[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Pass-through bus: enters west, leaves east.
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# Register port, north edge, management clock.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port, clocks included.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained workload: lookups per core cycle with one insert every 64 cycles.
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.8

# Lookup latency without bank contention, in core cycles.
[[goal]]
figure = "bench_max_lookup_latency"
max = 12

# Pass-through latency, in core cycles.
[[goal]]
figure = "bench_min_passthrough_latency"
min = 2

[[goal]]
figure = "bench_max_passthrough_latency"
max = 2

# Top outline, set at RTL freeze: eight banks at their 52% outline in two rows, channels of at
# most 12 um, a 1.5:1 rectangle, and the band that the top's logic was given (477.09 x 318.06 um).
# Routing closure comes from the placement of the band's logic, not from a larger die.
[[goal]]
figure = "die_area_um2"
max = 152000

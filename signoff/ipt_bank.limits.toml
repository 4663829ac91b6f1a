# Bled-IPT bank partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0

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

# Bank outline, set at RTL freeze: the six macros with their halos and the standard cells at
# the specification's 52% starting utilization (86.62 x 130.95 um).
[[goal]]
figure = "die_area_um2"
max = 11400

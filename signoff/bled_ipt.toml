include = ["signoff/bled_ipt.limits.toml", "signoff/bled_ipt.bumps.toml"]
design = "designs/bled_ipt.json"
patience = 4

[files]
synth = "build/bled_ipt/synth.v"
odb = "build/bled_ipt/final.odb"
gds = "build/bled_ipt/final.gds"

# Scan ports, south edge
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ipt_bank"
lef = "build/ipt_bank/views/ipt_bank.lef"
gds = "build/ipt_bank/final.gds"
lib = { slow = "build/ipt_bank/views/ipt_bank_slow.lib", fast = "build/ipt_bank/views/ipt_bank_fast.lib", typical = "build/ipt_bank/views/ipt_bank_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bled_ipt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bled_ipt.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

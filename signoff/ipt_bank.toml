include = "signoff/ipt_bank.limits.toml"
design = "designs/ipt_bank.json"

[files]
synth = "build/ipt_bank/synth.v"
odb = "build/ipt_bank/final.odb"
gds = "build/ipt_bank/final.gds"

# Boundary budgets, derived in constraints/ipt_bank.sdc
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.69]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req0_key*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "req0_bucket*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "req0_index*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "req1_key*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "req1_bucket*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "req1_index*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "cmd_op*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "cmd_key*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "cmd_payload*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "cfg_write"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "clear_start"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.76]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ipt_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipt_bank.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "constant_output"
names = ["sts_data[3]", "sts_data[10]", "sts_data[11]", "sts_data[12]", "sts_data[14]", "sts_data[15]"]
reason = "result codes end at 7, the bank field is filled in by the top, and bits 15 and 14 are zero"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the configuration space is word addressed and ignores the byte address bits"

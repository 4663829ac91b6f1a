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

# Each bank draws 20.91 mW in the drop analysis: its six SRAMs at the specification's 3 mW per
# macro at full read rate, and its logic's 2.91 mW from the bank's own power run
# (ipt_bank_signoff_5). The SRAM's Liberty has only a typical view, so its own figure is an
# estimate that the specification replaces.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.ipt_bank = 20.91

[[allow]]
what = "constant_output"
names = ["upd_sts_data[3]", "upd_sts_data[14]", "upd_sts_data[15]"]
reason = "bits 15 and 14 of the update status are zero, and so is bit 3, because result codes end at 7"

[[allow]]
what = "unread_input"
names = [
  "reg_addr[0]", "reg_addr[1]", "upd_cmd_data[86]", "upd_cmd_data[87]", "upd_cmd_data[88]",
  "upd_cmd_data[89]", "upd_cmd_data[90]", "upd_cmd_data[91]", "upd_cmd_data[92]",
  "upd_cmd_data[93]", "upd_cmd_data[94]", "upd_cmd_data[95]", "upd_cmd_data[96]",
  "upd_cmd_data[97]", "upd_cmd_data[98]", "upd_cmd_data[99]", "upd_cmd_data[100]",
  "upd_cmd_data[101]", "upd_cmd_data[102]", "upd_cmd_data[103]", "upd_cmd_data[104]",
  "upd_cmd_data[105]", "upd_cmd_data[106]", "upd_cmd_data[107]", "upd_cmd_data[108]",
  "upd_cmd_data[109]", "upd_cmd_data[110]", "upd_cmd_data[111]", "upd_cmd_data[112]",
  "upd_cmd_data[113]", "upd_cmd_data[114]", "upd_cmd_data[115]", "upd_cmd_data[116]",
  "upd_cmd_data[117]", "upd_cmd_data[118]", "upd_cmd_data[119]", "upd_cmd_data[122]",
  "upd_cmd_data[123]", "upd_cmd_data[124]", "upd_cmd_data[125]", "upd_cmd_data[126]",
  "upd_cmd_data[127]"]
reason = "the register space is word addressed, and bits 86 to 119 and 122 to 127 of an update command are reserved"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.sync_stage"]
reason = "management reset, asserted asynchronously and released through its synchronizer"

# Register port handshake between mgmt_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_management.request_level", "u_registers.ack_level"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_management.held_write", "u_management.held_wdata", "u_management.held_addr"]
reason = "held by the management port from the request until the acknowledge; the register core captures them through a gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data", "u_registers.read_error"]
reason = "held by the register core until the request drops, and across a core reset because the core takes no request for 32 cycles after it; the management port captures them on the synchronized acknowledge"

# Scan inputs into the banks in function
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "func leaves the scan inputs untimed, since a bank captures them only with scan_en at 1 and func holds it at 0 (make -C flow top-scan-isolation proves the structure); shift times them at 10 ns"

# Management reset into the core's request synchronizer
[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_registers.u_request_sync.sync_stage"]
reason = "mgmt_rst_n holds the request level toward the core low while it is asserted; it can only pull the synchronizer's input low asynchronously, and the level rises again only from the management side's request flop after the reset ends"

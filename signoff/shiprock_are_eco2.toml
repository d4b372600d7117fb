include = "signoff/shiprock_are_eco2.limits.toml"
design = "eco/eco2/design.json"

[vars]
layout = "build/eco2/flow/final"

[files]
synth = "build/eco2/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"
# ECO 2 on ECO 1's layout, rebuilt by the frozen flow and ECO 1's stages
[frozen]
start = "build/eco1/flow/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement; functional use holds scan_en and scan_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own domain through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester controls the reset directly, and with scan_en high every flop shifts and none captures the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level", "u_bridge.ack_level"]
reason = "request and acknowledge levels of the four-phase register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["acc_we", "acc_addr", "acc_wdata", "u_bridge.core_rdata"]
reason = "bridge payload: address, write flag and write data load only while no request is pending and are used after the synchronized request; core read data loads before the acknowledge and is captured after the synchronized acknowledge"

# Word bits that the interface document leaves zero or ignored
[[allow]]
what = "constant_output"
names = ["score_data[47]", "score_data[50]", "score_data[51]", "score_data[52]", "score_data[53]", "score_data[54]", "score_data[55]", "score_data[56]", "score_data[57]", "score_data[58]", "score_data[59]", "score_data[60]", "score_data[61]", "score_data[62]", "score_data[63]"]
reason = "score word bits 47 and 63:50 are zero by the interface's score word format"

[[allow]]
what = "unread_input"
names = ["token_data[12]", "token_data[13]", "token_data[14]", "token_data[15]", "token_data[19]", "token_data[20]", "token_data[21]", "token_data[22]", "token_data[23]", "token_data[24]", "token_data[25]", "token_data[26]", "token_data[27]", "token_data[28]", "token_data[29]", "token_data[30]"]
reason = "token word bits other than the token (11:0), the hypothesis (18:16) and the last flag (31) are ignored by the interface's token word format"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field lies above bit 21 (the requantizer shift of RQ_*), so write data bits 31:22 are ignored"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Ports that the locked limits leave out of a mode: the scan ports in func keep the
# budget of their domain's neighbouring ports, every data port in shift keeps the
# tightest functional budget, and clocks and resets have the same driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Power over one decoder step of the full-load run, as the bench marks it
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

include = "signoff/shiprock_are.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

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

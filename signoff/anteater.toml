include = "signoff/anteater.limits.toml"
design = "design.json"

[files]
synth = "build/anteater/synth/synth.v"
def = "build/anteater/final.def"
gds = "build/anteater/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "la_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "dv_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "cv_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "fsi_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "fso_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are added in the layout. In functional mode scan_en and test_mode are low, so every scan mux takes D and the reset synchronizers are in use; the RTL ties scan_out low."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_fs_n"]
modes = ["shift"]
reason = "In shift mode test_mode takes each reset pin straight to its flops, past the synchronizers; the tester holds the resets inactive for the whole shift."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_fs_n"]
modes = ["func"]
reason = "Asynchronous reset pins, each asserted asynchronously and released through the reset_sync of its domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.*"]
to = ["u_reg_bridge.u_sync*"]
reason = "req and ack of the 4-phase handshakes between clk_fab and clk_core, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_*", "u_reg_bridge.cfg_shadow*"]
reason = "Address, data and configuration held stable while req is high; the core captures them once, in the cycle in which its synchronized req rises."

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

[[timing.macro_pin]]
name = ["u_hist_ram*.u_macro/A_DOUT*", "u_lin_ram*.u_macro/A_DOUT*"]
reason = "The flow platform's Liberty copies of RM_IHPSG13_1P_256x48_c2_bm_bist and RM_IHPSG13_1P_64x64_c2_bm_bist give A_DOUT a max_capacitance of 6.4e-14 in pF units, which no load meets; the kit's own views give 0.064 pF and are otherwise the same."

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
reason = "Reset pins with no timing relation to any clock, each taken in through the reset_sync of its domain, which releases it at an edge of its clock and, from release 3.2, asserts it at one too."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.*"]
to = ["u_reg_bridge.u_sync*"]
reason = "req and ack of the 4-phase handshakes between clk_fab and clk_core, each through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.core_ready", "u_frame_ctrl.core_bypass"]
to = ["u_reg_bridge.u_sync*"]
reason = "READY and BYPASS are levels from core flops, each through a two-flop synchronizer into clk_fab."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.status_hold*"]
to = ["u_reg_bridge.fab_status*"]
reason = "The core's status snapshot is held while its copy request is high; clk_fab captures it when the synchronized request rises."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_*", "u_reg_bridge.cfg_shadow*"]
reason = "Address, data and configuration held stable while req is high; the core captures them once, in the cycle in which its synchronized req rises."

[[allow]]
what = "unread_input"
names = ["la_tdata[10]", "la_tdata[11]", "la_tdata[12]", "la_tdata[13]", "la_tdata[14]", "la_tdata[15]", "la_tdata[16]", "la_tdata[17]", "la_tdata[18]", "la_tdata[19]", "la_tdata[30]", "la_tdata[31]", "la_tdata[32]", "la_tdata[33]", "la_tdata[34]", "la_tdata[35]", "la_tdata[36]", "la_tdata[37]", "la_tdata[38]", "la_tdata[39]"]
reason = "The look-ahead stream is only measured, from its luminance; its Cb and Cr samples are never used."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The slave treats NONSEQ and SEQ transfers alike, so only htrans[1] tells a transfer from IDLE or BUSY."

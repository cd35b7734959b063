Run 41: where release 1.3's power goes
======================================

Run 41 is the sign-off power check alone (``--only power``) on stepping A 1.3 of run 40's build, once on the ``workload`` run (``signoff/anteater_a13.toml``) and once on the ``duty`` run (``signoff/anteater_a13_duty.toml``, the same configuration with ``test=duty``). ``scripts/power_breakdown.py`` splits sign-off's per-instance power (``power/instances.tsv``) by group, by unit and by register bank, and reads each register's clock and output toggle rates from the run's activity. Its full output is in ``41_power_a13_workload.txt`` and ``41_power_a13_duty.txt``.

The workload run is a 320 x 68 raster with a beat in almost every cycle of the frame. The duty run leaves 56% of the cycles idle, as 1080p60 does.

==========================  ===============  ===============
group (mW)                  workload run     duty run
==========================  ===============  ===============
registers                   48.17            47.04
clock tree                  20.28            20.20
SRAMs                       11.35            5.43
logic                       4.00             3.63
total                       83.80            76.30
==========================  ===============  ===============

The script's groups add up to sign-off's within 0.02 mW. Each clock tree cell is shared among the units of the registers and macros below it. Logic cells lose their unit names in synthesis, so all logic stands under the top.

=====================  =========  =====  =====  ========
unit, workload (mW)    registers  clock  SRAM   total
=====================  =========  =====  =====  ========
``u_frame_ctrl``       8.51       3.28   0      11.78
``u_gain_interp``      7.00       2.86   0      9.86
``u_meter_in``         3.85       1.61   0      5.46
``u_meter_out``        3.79       1.49   0      5.28
``u_reg_bridge``       3.34       1.54   0      4.88
``u_lin_ram[0..3]``    4.68       2.11   8.80   15.61
``u_fs_pipe``          2.62       0.96   0      3.57
``u_gain_ctrl``        1.95       0.78   0      2.73
=====================  =========  =====  =====  ========

Of 9,876 flops, 4,611 load in every cycle (28.70 mW), 3,652 have a load enable and recirculate through a multiplexer (18.05 mW), and 1,613 sit behind the meters' clock gates (1.42 mW). A flop that holds its value still costs about 5.8 uW (``u_frame_ctrl.look_q``: 284 flops, 1.66 mW, no change in the run), against about 0.9 uW for a gated flop that is clocked in 3% of cycles.

The changed column of a bank is the share of its clock's cycles in which its busiest bit changes. It is a lower bound on the share in which the bank loads, since a load of an equal value leaves no toggle. Most of the register power sits in banks that almost never change:

===================  =====================  =====================
change share         workload run           duty run
===================  =====================  =====================
under 5%             6,329 flops, 33.55 mW  6,572 flops, 34.56 mW
5 to 25%             1,601 flops, 10.28 mW  1,403 flops, 9.05 mW
25 to 50%            333 flops, 2.92 mW     288 flops, 2.62 mW
50% and over         none                   none
===================  =====================  =====================

The largest of them are the configuration copies (``u_frame_ctrl.look_q`` and ``pending_q``, ``u_reg_bridge.copy_cfg`` and ``cfg_shadow``, the four geometry copies of frame control), the SRAM wrappers' write data, mask and read captures (``u_lin_ram``, ``u_hist_ram``, ``u_gain_ram``, ``u_orec_ram``), the interpolator's queue and the controller's queue. The pixel stages change in 12 to 16% of cycles on both runs, and the raster counters in about 30%.

Aim
---

This breakdown is the reason for stepping C's RTL change. Gating the banks that change in under 5% of cycles, with a closed gated flop at about 0.9 uW, takes about 27.5 mW from the registers on the workload run, and the gates cost about 0.4 mW. Counting nothing for the clock tree's leaves, which then drive idle gated nets, stepping C aims at 57 mW or less on the workload run, 13 mW under the locked goal of 70 mW. The duty run should fall by about as much.

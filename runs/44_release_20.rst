Runs 44 to 47: clean sign-off of release 2.0
============================================

Run 44 is ``make signoff`` from a fresh clone of commit 988623a, with ``build/`` a link to an empty folder and the thread counts pinned (``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=8``). It synthesized RTL 2.0, built stepping C to GDS, ran ``anteater_c`` with ``--record``, every own check of stepping C and the duty run's power. It took 2,564 s and ended with exit 0. Its routed DEF is the same, byte for byte, as run 43e's (sha256 dbbabbc3...). Run 45 is ``signoff run --release`` on run 44's build with the checkout brought to the records' commit. Run 46 ran the kit's extra DRC rules (``signoff/anteater_c_extra_drc.toml``, ``--only drc``) on the GDS of run 43e, whose routed DEF equals run 44's. Run 47 is ``make signoff-1.3`` from a fresh clone of c2b2fc5.

Verdict lines::

    run 44  SIGNOFF PASS anteater_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 45  SIGNOFF PASS anteater_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    run 46  drc: 0 markers over 862 rules, 1,825 s
    run 47  SIGNOFF PASS anteater_a13: 30 passed; not applicable: rebuilt, levels, faults, record
    run 47  SIGNOFF PASS anteater_b13: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is N/A in run 44, because ``--record`` wrote 15 figures to ``runs/signoff.csv``. It passed in run 45 (17 figures), which took 1,077 s at feaf045 on run 44's build. ``make handoff-c`` then built the hand-off folder from run 44's sign-off run at feaf045, and ``make handoff-records-c`` copied its manifest, ECO summary and timing summary into ``runs/handoff``. Every own check of run 44 passed, and each failing case failed as it must. Run 47 took 4,012 s and rebuilt the five routed DEFs of run 37 byte for byte (d433083a..., 10ed7129..., 6fd6428f..., 721944f2..., e38f8519...), with every own check of release 1.3 passing.

Power
-----

``scripts/power_breakdown.py`` on run 44's power check and its duty run, beside run 41's on stepping A 1.3 (full output in ``44_power_c_workload.txt`` and ``44_power_c_duty.txt``):

=============  ======================  ======================
group (mW)     workload, 1.3 / 2.0     duty, 1.3 / 2.0
=============  ======================  ======================
registers      48.17 / 13.90           47.04 / 9.48
clock tree     20.28 / 9.10            20.20 / 7.52
SRAMs          11.35 / 11.02           5.43 / 5.19
logic          4.00 / 3.61             3.63 / 2.86
total          83.80 / 37.63           76.30 / 25.04
=============  ======================  ======================

=====================  ======================
unit, workload (mW)    1.3 / 2.0
=====================  ======================
``u_frame_ctrl``       11.78 / 0.97
``u_gain_interp``      9.86 / 3.54
``u_meter_in``         5.46 / 2.87
``u_meter_out``        5.28 / 3.01
``u_reg_bridge``       4.88 / 0.46
``u_lin_ram[0..3]``    15.61 / 10.99
``u_fs_pipe``          3.57 / 3.25
``u_gain_ctrl``        2.73 / 1.12
=====================  ======================

The result is 19 mW under run 41's aim of 57 mW, because the aim counted nothing for the clock tree, whose leaves now drive idle gated nets (20.28 to 9.10 mW), and because the gated banks include the pixel stages, which are clocked in 63% of the workload run's cycles. The SRAMs' own power is unchanged, since the macros see the same accesses.

Figures
-------

===========================================  =====================  =====================
figure                                       B 1.3, run 37          stepping C, run 44
===========================================  =====================  =====================
setup WNS, func, slow / typical / fast (ns)  +0.279/+2.011/+2.540   +0.179/+2.138/+2.572
setup WNS, shift, slow (ns)                  +2.901                 +3.084
hold WNS at 60 ps, slow / typ / fast (ns)    +0.300/+0.180/+0.098   +0.299/+0.168/+0.090
worst transition, slow (ns)                  0.771                  0.692
IR drop, VDD / VSS                           0.092% / 0.111%        0.094% / 0.131%
DRC markers over 590 rules                   0                      0
cell area (um2) / utilization                1,059,976 / 52.4%      1,051,191 / 52.5%
die (um2)                                    3,571,603              3,549,957
hold buffers                                 1,445                  1,452
SRAM clock lead, slow / fast (ns)            1.087 / 0.477          1.079 / 0.459
free sinks, frame / controller / predictor   none kept              148 / 146 / 20 / 35
/ register side
coverage lines / branches                    99.7% / 98.8%          99.6% / 98.2%
mutants all / control                        96.7% / 95%            93.3% / 90%
logic cells of the RTL's synthesis           41,902                 39,842
===========================================  =====================  =====================

Not done: RTL 2.0 is not proved equal to RTL 1.3 (specification, Proof against release 1.3).

Runs 32 to 34: clean sign-off of release 1.2
============================================

Run 32 is ``make signoff`` from a fresh clone of commit fb1410c, with ``build/`` a link to an empty folder and the thread counts pinned (``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=4``). It synthesized release 1.0's RTL and built its stepping A, ran release 1.1's ECO, made release 1.2's copy of the RTL, testbench and model from both patches, synthesized RTL 1.2 as the proofs' reference, ran release 1.2's ECO of stepping A and stepping B's ECO on it, ran ``anteater_a12`` and ``anteater_b12`` with ``--record`` and then every own check of both steppings. It took 4,222 s and ended with exit 0. Run 33 is ``signoff run --release`` of both configurations on run 32's build. Run 34 ran the kit's extra DRC rules on both release 1.2 GDS files.

Releases 1.0 and 1.1 still build unchanged under release 1.2. The routed DEFs rebuilt in run 32:

==============================  ================================================================
routed DEF                      sha256
==============================  ================================================================
stepping A 1.0, runs 23 and 27  d433083a6717a9f18da7b4e3edd941a385357123ba95deedca53952bf7d847a8
stepping A 1.0, run 32          d433083a6717a9f18da7b4e3edd941a385357123ba95deedca53952bf7d847a8
stepping A 1.1, run 27          10ed712990538af700c2a766943e03c940100750f36ea4b289e8e10667c46553
stepping A 1.1, run 32          10ed712990538af700c2a766943e03c940100750f36ea4b289e8e10667c46553
stepping A 1.2, run 32          6fd6428fcae9cfd4524b2ac26aecd54b970587cc404dc1279b1b3c073a5ab105
stepping B 1.2, run 32          634efaf592068b39c0063ed9e352e5f5e9555721e780d328ce0c097fc66bc6e3
==============================  ================================================================

The release 1.2 DEFs are the same, byte for byte, as those of run 31's working build.

Verdict lines::

    run 32  SIGNOFF PASS anteater_a12: 30 passed; not applicable: rebuilt, levels, faults, record
    run 32  SIGNOFF PASS anteater_b12: 30 passed; not applicable: rebuilt, levels, faults, record
    run 33  SIGNOFF PASS anteater_a12: 31 passed; not applicable: rebuilt, levels, faults
    run 33  SIGNOFF PASS anteater_b12: 31 passed; not applicable: rebuilt, levels, faults

The record check is N/A in run 32, because ``--record`` wrote the figures to ``runs/signoff.csv`` in place of comparing them, and it passed in run 33 (17 figures each). The release runs took about 1,560 s each. ``make handoff-a12 handoff-b12`` then built both hand-off folders in 69 s from the same checkout, and ``make handoff-records-12`` copied their manifests, ECO summaries and timing summaries into ``runs/handoff``. The check lists and their notes are in ``runs/excerpts/``, written by ``scripts/signoff_excerpt.py`` from each run's ``report.json``. The frozen check of stepping A passed 8 of 8 items, with one change that ``frozen.except`` allows: the new register as a sink of ``clknet_leaf_151_clk_core``.

===========================================  =====================  =====================  =====================  =====================
figure                                       A 1.1, run 27          A 1.2, run 32          B 1.1, run 27          B 1.2, run 32
===========================================  =====================  =====================  =====================  =====================
setup WNS, func, slow (ns)                   +0.583                 +0.559                 +0.614                 +0.627
setup WNS, func, typical / fast (ns)         +2.015 / +2.542        +2.014 / +2.542        +2.015 / +2.542        +2.014 / +2.542
setup WNS, shift, slow (ns)                  +2.912                 +2.912                 +2.902                 +2.901
hold WNS, slow / typical / fast (ns)         +0.215/+0.117/+0.056   +0.214/+0.118/+0.056   +0.286/+0.156/+0.074   +0.285/+0.156/+0.073
output ports, setup / hold WNS, slow (ns)    +1.926 / +0.411        +1.926 / +0.411        +1.922 / +0.391        +1.925 / +0.391
worst transition, slow (ns)                  1.176                  1.176                  0.802                  0.897
IR drop, VDD / VSS                           0.088% / 0.111%        0.088% / 0.111%        0.092% / 0.111%        0.092% / 0.111%
DRC markers over 590 rules                   0                      0                      0                      0
LVS instances                                179,284                179,320                179,963                180,005
cell area (um2) / utilization                1,046,161 / 52.0%      1,047,440 / 52.1%      1,054,776 / 52.3%      1,056,160 / 52.3%
hold buffers                                 577                    577                    1,618                  1,618
SRAM clock lead, slow / fast (ns)            1.066 / 0.454          1.067 / 0.455          1.066 / 0.454          1.066 / 0.454
power, workload, typical (mW)                83.70                  83.72                  83.74                  83.76
coverage lines / branches                    99.7% / 98.7%          99.7% / 98.8%          the same               the same
mutants all / control                        96.7% / 95%            96.7% / 95%            the same               the same
logic cells of the RTL's synthesis           41,886                 41,776                 the same               the same
ECO added / removed / moved / resized        268 / 0 / 53 / 69      136 / 41 / 0 / 8       1,154 / 0 / 38 / 126   1,168 / 0 / 39 / 125
nets rerouted, sign-off's count              851                    344                    2,590                  2,603
frozen items                                 7 of 7, 0 changes      8 of 8, 1 excepted     8 of 8, 0 changes      8 of 8, 0 changes
===========================================  =====================  =====================  =====================  =====================

Stepping A 1.2's worst setup path runs from ``la_user_q[1]`` through the new logic to ``u_frame_ctrl.late_count_q[5]``, 0.024 ns below release 1.1's worst. Stepping B's worst transition rose from 0.802 to 0.897 ns (``rebuffer12198/A``), within its 0.9 ns limit: its timing ECO placed its buffers differently on the changed database. Stepping A's hold is taken at 40 ps of uncertainty and stepping B's at 60 ps. Stepping A 1.2 at 60 ps, which it need not meet, reads +0.031 ns fast and +0.143 ns slow (``hold_margin``). The ECO moved B's instances by 0.07% of stepping A 1.2's 55,425.

The own checks of run 32 all passed, and each test case failed as it must::

    equivalence_a12: EQUIVALENT (stepping A 1.2 against RTL 1.2)
    test_equivalence_a12: NOT-EQUIVALENT (stepping A 1.1 against RTL 1.2), as it must
    compare_frozen: 14 macros and the VDD and VSS wiring are unchanged   (A 1.2 against A 1.1)
    netlist-changes-12: cells +136 -41 ~8, one register added   (runs/32_netlist_changes_12.txt)
    bench-12: 15 of 15 pass in both simulators, short_source 4.76 s and 2.13 s
    every pairing mutant is caught   (6 of 6, each by short_source)
    XRESET PASS   (RTL 1.2, and RTL 1.2's synthesized netlist)
    test-xreset: PASS, the unreset irq flop is caught
    test-xreset-response: PASS, the unreset response state is caught
    scan shift on build/anteater_a12/final.v: 10 chains clean, chain 3 1,091 flops
    scan shift failed the broken netlist, as it must
    layout_targets: all targets met on final   (A 1.2 and B 1.2)
    check_floorplan: all targets met
    feed_points failed the DEF with no grid, as it must
    equivalence_b12: EQUIVALENT (stepping B 1.2 against RTL 1.2)
    equivalence: proved, 9911 registers paired, 52634 points compared, 0 differ   (B 1.2 against A 1.2)
    the netlist proof failed the changed gate, as it must
    compare_frozen: 14 macros and the VDD and VSS wiring are unchanged   (B 1.2 against A 1.2)
    compare_frozen failed every bad copy, as it must
    hold_margin: 0 endpoints below zero   (B 1.2 at 60 ps)

Run 34 ran ``signoff/anteater_extra_drc.toml`` with ``-D results=`` each release 1.2 folder of run 32's checkout and ``--only drc``, in the background beside the sign-off runs: 862 rules and 0 markers on each, 5,604 s for stepping A and 5,623 s for stepping B (``runs/excerpts/34_extra_drc_a12.txt`` and ``_b12.txt``).

CI from a fresh clone of fb1410c with an empty HOME (``.ci/run``, which runs ``make ci``) printed ``ci: 12 passed, 0 failed`` in 562 s. It ran the function checks on release 1.0's RTL and on RTL 1.2.

The sign-off bench took 42 s for its twelve runs in run 32, against the command's guide of 40 s; ``+test=reset_fs +then=short_source`` took 6.6 s of it. The command passed the bench, and noted the time.

Left unchecked, as the command's notes say: density, the inside of the SRAM macros, the shift mode in the crossing search, glitch power, and the scan outputs in the equivalence runs (compared with ``scan_en`` at 0). 620 of 32,728 compare points of the RTL check rest on 20,000 random cycles. The sign-off's mutant draw leaves survivors 16 and 94, as in releases 1.0 and 1.1.

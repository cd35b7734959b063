Runs 27 to 29: clean sign-off of release 1.1
============================================

Run 27 is ``make signoff`` from a fresh clone of commit 0d54926, with ``build/`` a link to an empty folder and the thread counts pinned (``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=4``). It synthesized release 1.0's RTL and built its stepping A to GDS, made release 1.1's copy of the RTL and testbench from ``eco/release_1.1.patch``, synthesized RTL 1.1 as the proofs' reference, ran the ECO of stepping A and stepping B's ECO on it, ran ``anteater_a11`` and ``anteater_b11`` with ``--record`` and then every own check of both steppings. It took 3,573 s and ended with exit 0. Run 28 is ``signoff run --release`` of both configurations on run 27's build. Run 29 ran the kit's extra DRC rules on both release 1.1 GDS files.

Release 1.0 still builds unchanged. The routed DEF of stepping A rebuilt in run 27 has the sha256 that run 23's hand-off manifest gives:

==============================  ================================================================
routed DEF                      sha256
==============================  ================================================================
stepping A 1.0, run 23          d433083a6717a9f18da7b4e3edd941a385357123ba95deedca53952bf7d847a8
stepping A 1.0, run 27          d433083a6717a9f18da7b4e3edd941a385357123ba95deedca53952bf7d847a8
stepping A 1.1, run 27          10ed712990538af700c2a766943e03c940100750f36ea4b289e8e10667c46553
stepping B 1.1, run 27          e18ec55976f2a6ba6bdda7e23e4190d26307db91b1f538d60016b01440e55464
==============================  ================================================================

The release 1.1 DEFs are the same, byte for byte, as those of run 26's working build.

Verdict lines::

    run 27  SIGNOFF PASS anteater_a11: 30 passed; not applicable: rebuilt, levels, faults, record
    run 27  SIGNOFF PASS anteater_b11: 30 passed; not applicable: rebuilt, levels, faults, record
    run 28  SIGNOFF PASS anteater_a11: 31 passed; not applicable: rebuilt, levels, faults
    run 28  SIGNOFF PASS anteater_b11: 31 passed; not applicable: rebuilt, levels, faults

The record check is N/A in run 27, because ``--record`` wrote the figures to ``runs/signoff.csv`` in place of comparing them, and it passed in run 28 (17 figures each). The release runs took 1,501 s and 1,459 s. ``make handoff-a11 handoff-b11`` then built both hand-off folders in 43 s from the same checkout, and ``make handoff-records-11`` copied their manifests, ECO summaries and timing summaries into ``runs/handoff``. The check lists and their notes are in ``runs/excerpts/``, written by ``scripts/signoff_excerpt.py`` from each run's ``report.json``.

===========================================  =====================  =====================  =====================  =====================
figure                                       A 1.0, run 23          A 1.1, run 27          B 1.0, run 23          B 1.1, run 27
===========================================  =====================  =====================  =====================  =====================
setup WNS, func, slow (ns)                   +0.582                 +0.583                 +0.551                 +0.614
setup WNS, func, typical / fast (ns)         +2.014 / +2.542        +2.015 / +2.542        +2.013 / +2.541        +2.015 / +2.542
setup WNS, shift, slow (ns)                  +2.912                 +2.912                 +2.902                 +2.902
hold WNS, slow / typical / fast (ns)         +0.215/+0.113/+0.048   +0.215/+0.117/+0.056   +0.285/+0.156/+0.073   +0.286/+0.156/+0.074
output ports, setup / hold WNS, slow (ns)    +1.925 / +0.380        +1.926 / +0.411        +1.921 / +0.391        +1.922 / +0.391
worst transition, slow (ns)                  1.176                  1.176                  0.801                  0.802
IR drop, VDD / VSS                           0.088% / 0.111%        0.088% / 0.111%        0.095% / 0.111%        0.092% / 0.111%
DRC markers over 590 rules                   0                      0                      0                      0
LVS instances                                179,223                179,284                179,940                179,963
cell area (um2) / utilization                1,043,106 / 51.9%      1,046,161 / 52.0%      1,052,573 / 52.2%      1,054,776 / 52.3%
hold buffers                                 552                    577                    1,717                  1,618
SRAM clock lead, slow / fast (ns)            1.068 / 0.455          1.066 / 0.454          1.065 / 0.454          1.066 / 0.454
power, workload, typical (mW)                83.67                  83.70                  83.72                  83.74
coverage lines / branches                    99.7% / 98.7%          99.7% / 98.7%          the same               the same
mutants all / control                        96.7% / 95%            96.7% / 95%            the same               the same
ECO added / removed / moved / resized        .                      268 / 0 / 53 / 69      1,270 / 0 / 36 / 141   1,154 / 0 / 38 / 126
nets rerouted, sign-off's count              .                      851                    2,801                  2,590
frozen items                                 .                      7 of 7, 0 changes      8 of 8, 0 changes      8 of 8, 0 changes
===========================================  =====================  =====================  =====================  =====================

Stepping A's hold is taken at 40 ps of uncertainty and stepping B's at 60 ps. Stepping A 1.1 at 60 ps, which it need not meet, reads +0.031 ns fast and +0.143 ns slow (``hold_margin`` in the own checks). The ECO summaries of both steppings, the ECO log's counts beside sign-off's, are in ``runs/handoff/anteater_a11_eco_summary.txt`` and ``anteater_b11_eco_summary.txt``.

The own checks of run 27 all passed, and each test case failed as it must::

    equivalence_a11: EQUIVALENT (stepping A 1.1 against RTL 1.1)
    compare_frozen: 14 macros and the VDD and VSS wiring are unchanged   (A 1.1 against A 1.0)
    bench-11: 14 of 14 pass in Verilator and in the other simulator
    XRESET PASS   (RTL 1.1, and RTL 1.1's synthesized netlist)
    test-xreset: PASS, the unreset irq flop is caught
    test-xreset-response: PASS, the unreset response state is caught
    scan shift on build/anteater_a11/final.v at zero delay (connectivity only, no timing): 1.2 s, exit 0
    scan shift failed the broken netlist, as it must
    layout_targets: all targets met on final   (A 1.1 and B 1.1)
    check_floorplan: all targets met
    feed_points failed the DEF with no grid, as it must
    equivalence_b11: EQUIVALENT (stepping B 1.1 against RTL 1.1)
    equivalence: proved, 9910 registers paired, 52629 points compared, 0 differ, exit 0, 1.3 s   (B 1.1 against A 1.1)
    the netlist proof failed the changed gate, as it must
    compare_frozen: 14 macros and the VDD and VSS wiring are unchanged   (B 1.1 against A 1.1)
    compare_frozen failed every bad copy, as it must
    scan shift on build/anteater_b11/final.v at zero delay (connectivity only, no timing): 1.0 s, exit 0
    hold_margin: 0 endpoints below zero   (B 1.1 at 60 ps)

Run 29 ran ``signoff/anteater_extra_drc.toml`` with ``-D results=`` each release 1.1 folder and ``--only drc`` on the working build, whose DEFs are run 27's: 862 rules and 0 markers on each, 5,696 s for stepping A and 5,741 s for stepping B (``runs/excerpts/29_extra_drc_a11.txt`` and ``_b11.txt``).

Left unchecked, as the command's notes say: density, the inside of the SRAM macros, the shift mode in the crossing search, glitch power, and the scan outputs in the equivalence runs (compared with ``scan_en`` at 0). 621 of 32,725 compare points of the RTL check rest on 20,000 random cycles. The sign-off's mutant draw placed no mutant in the new corner logic, and ``make corner-mutants`` caught its four hand-made mutants, each with vblank_zero or early_close. No run drives both streams short in step (specification, verification, open cases).

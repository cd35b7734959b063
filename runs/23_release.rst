Runs 23 and 24: clean sign-off of both steppings, release 1.0
==============================================================

Run 23 is ``make signoff`` from a fresh clone of commit c15b345, with ``build/`` a link to an empty folder and the thread counts pinned (``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=4``). It synthesized the RTL, built stepping A to GDS, ran stepping B's ECO on it, ran both sign-off configurations with ``--record`` and then every own check. It took 2,531 s and ended with exit 0. Stepping A's run read the grid's sources from the chip's feed points (``signoff/anteater_feed.toml``) for the first time in a full run. Run 24 is ``signoff run --release`` of both configurations on run 23's build, since the pending list is empty. ``make handoff handoff-b`` then built both hand-off folders at the same commit in 34 s.

The layout is the one of runs 21 and 22: the routed DEFs of the clean build and of the working build are byte for byte the same.

Verdict lines::

    run 23  SIGNOFF PASS anteater: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 23  SIGNOFF PASS anteater_b: 30 passed; not applicable: rebuilt, levels, faults, record
    run 24  SIGNOFF PASS anteater: 30 passed; not applicable: frozen, rebuilt, levels, faults
    run 24  SIGNOFF PASS anteater_b: 31 passed; not applicable: rebuilt, levels, faults

The record check is N/A in run 23, because ``--record`` wrote the figures to ``runs/signoff.csv`` in place of comparing them, and it passed in run 24 (17 figures each). The check lists and their notes are in ``runs/excerpts/``, written by ``scripts/signoff_excerpt.py`` from each run's ``report.json``.

===========================================  =========================  =========================
figure (run 23)                              stepping A                 stepping B
===========================================  =========================  =========================
setup WNS, func, slow / typical / fast       +0.582 / +2.014 / +2.542   +0.551 / +2.013 / +2.541 ns
setup WNS, shift, slow                       +2.912 ns                  +2.902 ns
hold WNS, slow / typical / fast              +0.215 / +0.113 / +0.048   +0.285 / +0.156 / +0.073 ns
hold uncertainty                             40 ps                      60 ps
worst transition, slow                       1.176 ns (limit 1.2)       0.801 ns (limit 0.9)
IR drop from the feed points, VDD / VSS      0.088% / 0.111%            0.095% / 0.111%
DRC markers, 590 rules / LVS                 0 / clean, 179,223 inst.   0 / clean, 179,940 inst.
logic cells / registers                      41,344 / 9,864             41,344 / 9,864
cell area / utilization                      1,043,106 um2 / 51.9%      1,052,573 um2 / 52.2%
die                                          2152.32 x 1659.42 um       the same
power, workload, typical                     83.67 mW                   83.72 mW
coverage, lines / branches / mutants         99.7% / 98.7% / 96.7%      the same
ECO: added / moved / resized                                            1,270 / 36 / 141
frozen items                                                            8 of 8, 0 changes
===========================================  =========================  =========================

The own checks of run 23 all passed, and each test case failed as it must::

    test-xreset: PASS, the unreset irq flop is caught
    test-xreset-response: PASS, the unreset response state is caught
    scan shift on build/anteater/final.v at zero delay (connectivity only, no timing): 0.6 s, exit 0
    ok    SRAM clock lead clk_core slow: 1.068 ns ahead of the registers ... at least 0.90 ns needed
    ok    SRAM clock lead clk_core fast: 0.455 ns ahead of the registers ... at least 0.42 ns needed
    ok    hold buffers into the SRAMs: 394 cells on the nets of 2880 SRAM input pins, no numeric target
    layout_targets: all targets met on final
    check_floorplan: all targets met
    equivalence: proved, 9910 registers paired, 52629 points compared, 0 differ, exit 0, 1.0 s
    compare_frozen: 14 macros and the VDD and VSS wiring are unchanged
    ok    SRAM clock lead clk_core slow: 1.065 ns ... (stepping B)
    ok    SRAM clock lead clk_core fast: 0.454 ns ... (stepping B)
    hold_margin: 0 endpoints below zero   (stepping B at 60 ps)

The kit's extra DRC rules ran once, on stepping A's GDS of the working build, through ``signoff/anteater_extra_drc.toml`` with ``--only drc``: 862 rules, 0 markers, 4,197 s (``runs/excerpts/23_extra_drc.txt``). That GDS came from the same DEF as run 23's. The two GDS files differ in their bytes, since the stream's header carries the time it was written.

Left unchecked, as the command's notes say: density, the inside of the SRAM macros, the shift mode in the crossing search, glitch power, and the scan outputs in the equivalence runs (compared with ``scan_en`` at 0). 618 of 32,725 compare points of the RTL check rest on 20,000 random cycles. Outside the command, ``make bench`` fails on ``vblank_zero``, which the sign-off bench does not run (specification, verification). The hand-off manifests, the ECO summary and the timing summaries of both folders are in ``runs/handoff/``.

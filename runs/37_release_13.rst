Runs 37 to 39: clean sign-off of release 1.3
============================================

Run 37 is ``make signoff`` from a fresh clone of commit 3cda4a4, with ``build/`` a link to an empty folder and the thread counts pinned (``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=4``). It synthesized release 1.0's RTL and built its stepping A, ran the ECOs of releases 1.1 and 1.2, made release 1.3's copy of the RTL, testbench and model from the three patches, synthesized RTL 1.3 as the proofs' reference and the source of the ECO's cones, ran release 1.3's ECO of stepping A and stepping B's ECO on it, ran ``anteater_a13`` and ``anteater_b13`` with ``--record`` and then every own check of both steppings. It took 3,909 s and ended with exit 0. Run 38 is ``signoff run --release`` of both configurations on run 37's build, after the checkout was brought to 1ed96dd. Run 39 ran the kit's extra DRC rules on both release 1.3 GDS files.

A first clean run of commit c4ca795 was stopped after stepping A's sign-off failed its parasitics check (run 36). Two faults of the checkout came out of run 37 and were mended after it, with the layout unchanged:

- The ECO log of stepping B counted 996 added cells where sign-off counted 995, the antenna diode that the router inserted being the difference. The hand-off's ECO summary compares the two, so the count leaves the diode out from 1ed96dd. The checkout of run 37 was brought to 1ed96dd and both ECOs run again: the routed DEFs are the same, byte for byte.
- The failing case of the transition target read stepping B 1.2's sign-off parasitics, which a clean build does not make, and it was taken as failing because the file was missing. From ef850cb it holds stepping B 1.3 to 0.70 ns and needs the check's own FAIL line. It ran on run 37's build after run 38.

Releases 1.0 to 1.2 still build unchanged under release 1.3. The routed DEFs rebuilt in run 37:

==============================  ================================================================
routed DEF                      sha256
==============================  ================================================================
stepping A 1.0, runs 23 to 37   d433083a6717a9f18da7b4e3edd941a385357123ba95deedca53952bf7d847a8
stepping A 1.1, runs 27 to 37   10ed712990538af700c2a766943e03c940100750f36ea4b289e8e10667c46553
stepping A 1.2, runs 32 and 37  6fd6428fcae9cfd4524b2ac26aecd54b970587cc404dc1279b1b3c073a5ab105
stepping A 1.3, run 37          721944f22eda9bb60dd8ac0ca5a4f817f837993476f915ca433f59232b96470d
stepping B 1.3, run 37          e38f8519316032ea4cea8e1e2d654e3aa2d71dbea5d601de27ec5feef03ac339
==============================  ================================================================

The release 1.3 DEFs are the same, byte for byte, as those of run 36's working build.

Verdict lines::

    run 37  SIGNOFF PASS anteater_a13: 30 passed; not applicable: rebuilt, levels, faults, record
    run 37  SIGNOFF PASS anteater_b13: 30 passed; not applicable: rebuilt, levels, faults, record
    run 38  SIGNOFF PASS anteater_a13: 31 passed; not applicable: rebuilt, levels, faults
    run 38  SIGNOFF PASS anteater_b13: 31 passed; not applicable: rebuilt, levels, faults

The record check is N/A in run 37, because ``--record`` wrote the figures to ``runs/signoff.csv`` in place of comparing them. It passed in run 38 (17 figures each). The release runs took 949 s and 997 s with ``-j 8``. ``make handoff-a13 handoff-b13`` then built both hand-off folders from run 38's runs (``SIGNOFF_RUN_A13=build/signoff/release_a13`` and ``SIGNOFF_RUN_B13=...release_b13``) in 56 s, and ``make handoff-records-13`` copied their manifests, ECO summaries and timing summaries into ``runs/handoff``. Both ECO summaries agree with sign-off on the added and moved cells (A 585 and 0, B 995 and 40). The check lists and their notes are in ``runs/excerpts/``, written by ``scripts/signoff_excerpt.py`` from each run's ``report.json``. The frozen check of stepping A passed 8 of 8 items, with the eleven changes that ``frozen.except`` allows: the new registers as sinks of ``clknet_leaf_0_clk_core``, ``clknet_leaf_1_clk_core`` and ``clknet_leaf_2_clk_core``.

===========================================  =====================  =====================  =====================  =====================
figure                                       A 1.2, run 32          A 1.3, run 37          B 1.2, run 32          B 1.3, run 37
===========================================  =====================  =====================  =====================  =====================
setup WNS, func, slow (ns)                   +0.559                 +0.262                 +0.627                 +0.279
setup WNS, func, typical / fast (ns)         +2.014 / +2.542        +2.012 / +2.540        +2.014 / +2.542        +2.011 / +2.540
setup WNS, shift, slow (ns)                  +2.912                 +2.912                 +2.901                 +2.901
hold WNS, slow / typical / fast (ns)         +0.214/+0.118/+0.056   +0.216/+0.120/+0.058   +0.285/+0.156/+0.073   +0.300/+0.180/+0.098
output ports, setup / hold WNS, slow (ns)    +1.926 / +0.411        +1.926 / +0.411        +1.925 / +0.391        +1.926 / +0.391
worst transition, slow (ns)                  1.176                  1.176                  0.897                  0.771
IR drop, VDD / VSS                           0.088% / 0.111%        0.088% / 0.112%        0.092% / 0.111%        0.092% / 0.111%
DRC markers over 590 rules                   0                      0                      0                      0
LVS instances                                179,320                179,558                180,005                180,181
cell area (um2) / utilization                1,047,440 / 52.1%      1,052,494 / 52.2%      1,056,160 / 52.3%      1,059,976 / 52.4%
hold buffers                                 577                    577                    1,618                  1,445
SRAM clock lead, slow / fast (ns)            1.067 / 0.455          1.090 / 0.479          1.066 / 0.454          1.087 / 0.477
power, workload, typical (mW)                83.72                  83.80                  83.76                  83.85
coverage lines / branches                    99.7% / 98.8%          99.7% / 98.8%          the same               the same
mutants all / control                        96.7% / 95%            96.7% / 95%            the same               the same
logic cells of the RTL's synthesis           41,776                 41,902                 the same               the same
ECO added / removed / moved / resized        136 / 41 / 0 / 8       585 / 77 / 0 / 0       1,168 / 0 / 39 / 125   995 / 0 / 40 / 115
nets rerouted, sign-off's count              344                    1,009                  2,603                  2,303
frozen items                                 8 of 8, 1 excepted     8 of 8, 11 excepted    8 of 8, 0 changes      8 of 8, 0 changes
bench time in sign-off's runs (s)            42                     31.6                   42                     32.1
===========================================  =====================  =====================  =====================  =====================

Stepping A 1.3's worst setup path runs from ``la_user_q[1]`` through the copied cone to ``u_frame_ctrl.late_count_q[7]``, 0.297 ns below release 1.2's worst. Stepping B's worst transition fell from 0.897 to 0.771 ns (``_36752_/A2``), 0.079 ns under the 0.85 ns target, and ``make transition-b13`` read 0.7705 ns on sign-off's slow parasitics. The routed layout read 0.776 ns in the ECO's own extraction, under the repair's aim of 0.80 ns, so the transition stage mended nothing. Stepping A's hold is taken at 40 ps of uncertainty and stepping B's at 60 ps. Stepping A 1.3 at 60 ps, which it need not meet, reads +0.002 ns fast and +0.181 ns slow (``hold_margin``). The ECO moved B's instances by 0.07% of stepping A 1.3's 55,933. The SRAM clock lead rose by 0.02 ns at both corners, since the new flops load three early leaves of the clk_core tree.

The own checks of run 37 all passed, and each test case failed as it must::

    equivalence_a13: EQUIVALENT (stepping A 1.3 against RTL 1.3)
    test_equivalence_a13: NOT-EQUIVALENT (stepping A 1.2 against RTL 1.3), as it must
    compare_frozen: 14 macros and the VDD and VSS wiring are unchanged   (A 1.3 against A 1.2)
    netlist-changes-13: cells +585 -77 ~0, eleven registers added   (runs/37_netlist_changes_13.txt)
    bench-13: 15 of 15 pass in both simulators, short_source 8.49 s and 2.74 s
    every pairing mutant is caught   (12 of 12)
    XRESET PASS   (RTL 1.3, and RTL 1.3's synthesized netlist)
    test-xreset: PASS, the unreset irq flop is caught
    test-xreset-response: PASS, the unreset response state is caught
    scan shift on build/anteater_a13/final.v: 10 chains clean, chain 4 1,099 flops
    scan shift failed the broken netlist, as it must
    layout_targets: all targets met on final   (A 1.3 and B 1.3)
    check_floorplan: all targets met
    feed_points failed the DEF with no grid, as it must
    equivalence_b13: EQUIVALENT (stepping B 1.3 against RTL 1.3)
    equivalence: proved, 9922 registers paired, 52689 points compared, 0 differ   (B 1.3 against A 1.3)
    the netlist proof failed the changed gate, as it must
    compare_frozen: 14 macros and the VDD and VSS wiring are unchanged   (B 1.3 against A 1.3)
    compare_frozen failed every bad copy, as it must
    hold_margin: 0 endpoints below zero   (B 1.3 at 60 ps)
    transition: worst 0.7705 ns at u_gain_ram[2].rdata_q[15]$_DFF_P_/SCD, target 0.850 ns, margin 0.0795 ns
    the transition check failed stepping B 1.3 against 0.70 ns, as it must   (ef850cb, on run 37's build)

Run 39 ran ``signoff/anteater_extra_drc.toml`` with ``-D results=`` each release 1.3 folder of run 37's checkout and ``--only drc``, in the background beside run 37 and run 38: 862 rules and 0 markers on each, 5,738 s for stepping A and 5,834 s for stepping B (``runs/excerpts/39_extra_drc_a13.txt`` and ``_b13.txt``). It read the GDS files that run 37 merged. The merge after the ECOs were run again wrote the same layout from the same DEFs with new bytes, and run 38's own DRC (590 rules) and LVS read those.

CI from a fresh clone of 3cda4a4 with an empty HOME (``.ci/run``, which runs ``make ci``) printed ``ci: 12 passed, 0 failed`` in 529 s. It ran the function checks on release 1.0's RTL and on RTL 1.3. The same from a fresh clone of 58b299c, the records' commit, printed ``ci: 12 passed, 0 failed`` in 560 s.

Left unchecked, as the command's notes say: density, the inside of the SRAM macros, the shift mode in the crossing search, glitch power, and the scan outputs in the equivalence runs (compared with ``scan_en`` at 0). 622 of 32,761 compare points of the RTL check rest on 20,000 random cycles (620 of 32,728 in release 1.2). The sign-off's mutant draw leaves survivors 16 and 94, as in releases 1.0 to 1.2.

Runs 75 to 79: release 3.1
==========================

Release 3.1 is stepping D laid out again from release 3.0's sources with 80 ps of extra hold margin into the SRAMs in place of 100 (commit 0ca6152, run 67's build 9). Release 3.0's layout had overrun the layout check's 54% by 0.1 point. These runs built release 3.1 from clean checkouts and signed it off, ran the kit's extra DRC rules on its GDS, built release 2.2 again and ran CI on the records' commit. Every clean run had ``build/`` as a link to an empty folder under /var/cache and ``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=8``.

Verdicts
--------

===  ==========================================================  ===========================================================
run  command                                                     result
===  ==========================================================  ===========================================================
75   ``make signoff``, fresh clone of 0ca6152                    SIGNOFF PASS ``anteater_d``, 30 passed, record written
                                                                 with ``--record``; releases 2.1 and 2.2 built with their
                                                                 routed DEFs 22350fb2... and fe0e9a18...; every own check
                                                                 passed and each failing case failed; duty run 29.11 mW;
                                                                 5,159 s
76   ``signoff run --release`` on run 75's build, at 5f0c3ad     SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17;
     (pending list empty)                                        about 2,050 s
77   ``make extra-drc-d`` on run 75's GDS                        0 markers over 862 rules (GDS sha256 9080d00d..., the
                                                                 hand-off's), 4,246 s beside runs 76 and 78
78   ``make signoff-2.2``, fresh clone of 5f0c3ad                SIGNOFF PASS ``anteater_c22``, 30 passed; routed DEFs
                                                                 22350fb2... (release 2.1) and fe0e9a18... (release 2.2),
                                                                 as runs 51 and 60; every own check passed and each
                                                                 failing case failed, the mended transition check
                                                                 included (0.719 ns); 4,398 s beside run 77
79   ``.ci/run``, fresh clone of c38a1cb, empty HOME             ci: 17 passed, 0 failed, 1,087 s, alone on the machine
===  ==========================================================  ===========================================================

Run 76 ran in run 75's checkout after it had been brought forward to 5f0c3ad, whose only changes are the emptied pending list and the spare check's room report; run 75's build was not touched.

Figures
-------

Release 3.1's routed DEF is sha256 5e650bf0... and its GDS 9080d00d..., which runs 76 and 77 read and the hand-off folder carries. ``make handoff-d`` built that folder from run 75's sign-off in the same checkout at 5f0c3ad, and ``runs/handoff/anteater_d_*`` now hold release 3.1's manifest and timing summaries (release 3.0's are in commit c253298). ``doc/images/routed_d.png`` is run 75's layout, written by ``make routed-picture-d``.

==========================================  ===========================================  ===============================
figure (sign-off unless named)              release 3.1 at 6.734 ns, run 75              release 3.0, run 69
==========================================  ===========================================  ===============================
setup WNS, func, slow / typical / fast      +0.320 / +1.709 / +2.218 ns                  +0.404 / +1.722 / +2.230 ns
the same at 140 MHz, hand-off views         +0.726 / +2.119 / +2.622 ns                  +0.812 / +2.138 / +2.645 ns
hold WNS at 60 ps, slow / typical / fast    +0.260 / +0.148 / +0.068 ns                  +0.254 / +0.151 / +0.076 ns
output ports, setup / hold, slow            +1.335 / +0.448 ns                           +1.375 / +0.431 ns
worst transition, slow                      0.712 ns (target 0.85)                       0.688 ns
static IR drop, VDD / VSS                   0.119% / 0.198%                              0.118% / 0.196%
power, workload / duty run, typical         42.83 / 29.11 mW                             42.83 / 29.11 mW
frozen against release 2.2                  pins, pin order, outline, TopMetal1,         the same
                                            TopVia1: 0 changes
utilization, layout check                   53.9% (cells 1,100,058 um2)                  54.1% (1,105,518 um2)
hold buffers                                2,037, 1.60% of the cell area; 527 on        2,622, 2.06%; 1,179 on SRAM
                                            SRAM input nets                              input nets
SRAM clock lead, slow / fast                1.101 / 0.468 ns                             1.098 / 0.467 ns
free sinks, frame / gain / predictor /      93 / 93 / 22 / 31                            93 / 93 / 22 / 31
register side
logic cells, registers                      40,472, 10,071                               40,472, 10,071
coverage, mutants                           99.6% / 98.2%, 96.7% / 90%                   the same
spare flops, clk_core / clk_fab / clk_fs    48 / 9 / 6, each in its clock's chain        48 / 9 / 6
route overflow before detailed routing      10 gcells one track into the reserve,        9
                                            none over its tracks
DRC, LVS                                    0 markers over 590 rules, LVS clean          the same
==========================================  ===========================================  ===============================

The worst setup path at the slow corner is still the look-ahead meter's normalization (``u_meter_in.total_recip[12]`` to ``partial_9[33]``), 84 ps less than in release 3.0. The worst hold is now an input of the pass-through (``fsi_data[74]`` to ``u_fs_pipe.in_data_q[74]``, +0.068 ns at the fast corner), not an SRAM input. The power figures agree with release 3.0's to 0.1 uW: the activity comes from the same bench on the same RTL, and the 585 hold buffers that went carried little of it.

Own checks of run 75
--------------------

Every own check of ``make own-checks-d`` passed and each failing case failed: the locked bench on RTL 3.0 in both simulators at 6.734 ns (15 of 15) and at 7.142 ns, the register and model unit benches, the reset bench at the new ratio on RTL and netlist, the bench on both netlists, the placed netlist's proof (EQUIVALENT), the frame, the path report, the revision ties (16 ties), the spare check on every clock, pin order, floorplan and layout targets (53.9%), hold at 60 ps (+0.257 / +0.073 ns), transition (0.712 ns against 0.85), the scan shift through ten chains, free sinks, gate enables (worst enable setup +1.280 ns) and the trial metal revision.

The trial metal revision to ``0x464C_4401`` on release 3.1's layout moved one load between ties and routed one net (4.7 um), and sign-off's frozen check gave 7 of 7 (base layers, clock tree, pins, pin order, outline, TopMetal1, TopVia1).

The spare check's room report in run 75 still printed 14,175.0 um2 for both ends of the corridor. The report had counted the filler cells, which fill every empty site of a finished layout; 1fa4be5 leaves them out. Run with 1fa4be5's script on run 75's build it reads 11,545.0 um2 of cells at the foot (80.9% of its 14,268 um2) and 10,284.0 um2 at the head (72.1%), each with 457.2 um2 of spares, and on release 3.0's (run 69's) 10,922.7 and 10,284.0 um2.

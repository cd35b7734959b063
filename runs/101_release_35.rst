Runs 101 to 105: release 3.5
============================

Release 3.5 is commit 99c51ed: stepping D with the mend of commit 232d785 and without release 3.4's eco stage net repairs (commit 99c51ed). Every clean build below had ``build/`` as a link to an empty folder under /var/cache and ``LAYOUT_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8``.

Verdicts
--------

===  ==========================================================  ===========================================================
run  command                                                     result
===  ==========================================================  ===========================================================
101  trial layout of RTL 3.5 in a copy of the working tree       the eco stage's net script stopped: net5504 reaches no SRAM
                                                                 pin in the new netlist; with its lists empty, sign-off's
                                                                 antenna, parasitics, slack, electrical, routing,
                                                                 placement, drc, lvs, structure, equiv, crossings, rtl,
                                                                 macros and grid pass (frozen failed to start: no
                                                                 release 2.2 build in the copy); setup +0.219 ns, hold
                                                                 +0.063 ns; without the script the routed DEF is the same
                                                                 byte for byte, a1ae88e8...
102  ``make signoff``, fresh clone of 99c51ed                    SIGNOFF PASS ``anteater_d``, 30 passed, 15 figures written
                                                                 to runs/signoff.csv; releases 2.1 and 2.2 built with their
                                                                 routed DEFs 22350fb2... and fe0e9a18... byte for byte;
                                                                 routed DEF a1ae88e8..., as run 101's, GDS 4ee0bb99...;
                                                                 every own check passed and each failing case failed;
                                                                 duty run 29.49 mW; 4,347 s
103  the kit's extra DRC rules on run 101's GDS (``make          0 markers over 862 rules, 1,988 s beside run 102; run
     extra-drc-d`` in the trial's copy)                          101's GDS (c3610daf...) and run 102's hold the same
                                                                 geometry by KLayout's layout comparison
104  ``signoff run --release`` on run 102's build, at 1db0007    SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17;
                                                                 1,312 s
105  ``.ci/run``, fresh clone of 1db0007, empty HOME             ci: 21 passed, 0 failed, 1,372 s, beside run 104
===  ==========================================================  ===========================================================

Cause and fix
-------------

Release 3.4 released the freshness hold at the start of every enabled fresh sweep of the newest epoch, also while the epoch values were run out, when only a clearing sweep that ends with no clear dropped keeps the words of a value's earlier use from a frame that is not fresh. Two cases reached it. In ``dropped_clear`` the clearing sweep of a fresh frame drops clears of five tiles while the next frame's updates write their banks, and the frame after that sweep's end is not fresh. In ``due_round`` the 128-frame rule, which changes neither size nor enable and so does not set the hold again, steps the epoch to the oldest while a fresh sweep of the newest epoch runs; that sweep latched its clear-all flag at its start and keeps the words of the old value that it reads after the step, and the frame after its end is not fresh. In both, tiles of column 2, written eight epoch steps back, served as the reference of a frame with a step in that column.

RTL 3.5 releases the hold only at a fresh sweep that starts with the values no longer run out, and a step that brings the values round sets the hold and makes its own frame fresh. ``due_round`` fails on the first half alone: by hand, a copy of RTL 3.5 without the step's hold failed it with the same area and status as RTL 3.4, and failed the control unit bench's new sequence ("pending fresh: got 0, reference 1").

Runs by hand, with Verilator on copies of the RTL, before commit 232d785: ``dropped_clear`` passes on RTL 3.5 with 20 and 30 tile columns at 6.734 and 7.142 ns and with frame 19 opening 30, 33, 40, 48, 56 or 63 idle cycles after frame 18; ``due_round`` passes with 20 and 30 tile columns and frame 132 opening 5 to 90 idle cycles after the copy of frame 130 ends, and fails on RTL 3.4 from 15 to 90 cycles (at 5 the step comes before the sweep starts, and RTL 3.4 passes). The control unit bench passes on RTL 3.5 in Verilator and the four-state simulator (103 sweeps, 1,504,418 and 1,689,967 checks), and fails on RTL 3.4. No make target runs it.

Making the own checks run showed that ``bench-32-140`` to ``bench-34-140`` never ran: each target passed its own name to release 3.0's rule through a suffix substitution that does not touch a name ending in ``-140``, and make found nothing to do (commit edd6c76). Release 3.5's bench at 7.142 ns ran 29 tests in both simulators before the commit and again in run 102.

Figures
-------

Release 3.5's routed DEF is sha256 a1ae88e8..., and its GDS 4ee0bb99.... The hand-off reports at 140 MHz read +0.627 / +2.177 / +2.612 ns of setup (slow, typical, fast), and the 140 MHz timing views equal the 148.5 MHz ones byte for byte. ``make handoff-d`` built the hand-off folder from run 102's sign-off in its checkout, and ``runs/handoff/anteater_d_*`` now hold release 3.5's manifest and timing summaries (release 3.4's are in commit 7bde356). ``doc/images/routed_d.png`` is run 102's layout. The check lists are in ``runs/excerpts/`` (102, 103 and 104).

==========================================  ===========================================  ===============================
figure (sign-off unless named)              release 3.5 at 6.734 ns, run 102             release 3.4, run 97
==========================================  ===========================================  ===============================
setup WNS, func, slow / typical / fast      +0.219 / +1.768 / +2.205 ns                  +0.095 / +1.768 / +2.187 ns
hold WNS at 60 ps, slow / typical / fast    +0.171 / +0.119 / +0.063 ns                  +0.216 / +0.133 / +0.057 ns
output ports, setup / hold, slow            +2.070 / +0.446 ns                           +1.729 / +0.393 ns
worst transition, slow                      0.708 ns (target 0.85)                       0.686 ns
reset clears to the outputs, slow           +0.183 ns (fso), +2.603 ns (AHB); no reset   +0.196 ns (fso), +1.348 ns
                                            pin reaches an output                        (AHB)
static IR drop, VDD / VSS                   0.105% / 0.162%                              0.099% / 0.191%
power, workload / duty run, typical         43.2 / 29.49 mW                              43.34 / 29.50 mW
frozen against release 2.2                  pins, pin order, outline, TopMetal1,         the same
                                            TopVia1: 0 changes
utilization, layout check                   53.7% (cells 1,094,526 um2); placed 52.1%    53.9% (1,101,811 um2); 52.1%
hold buffers                                668, 0.50% of the cell area; 70 on SRAM      1,047, 0.82%; 94 on SRAM input
                                            input nets                                   nets
SRAM clock lead, slow / fast                1.126 / 0.470 ns                             1.129 / 0.474 ns
free sinks, frame / gain / predictor /      48 / 25 / 9 / 31                             26 / 18 / 5 / 18
register side
logic cells, registers                      41,377, 10,190                               41,394, 10,190
coverage, lines / branches                  99.3% / 97.3%                                99.3% / 97.3%
mutants, all / control                      86.7% / 90%                                  86.7% / 90%
spare flops, clk_core / clk_fab / clk_fs    48 / 9 / 6, each in its clock's chain        48 / 9 / 6
route overflow before detailed routing      2 gcells one track into the reserve, none    3 gcells, none over its tracks
                                            over its tracks
ECO start, slow, flow's parasitics          +0.149 ns                                    +0.037 ns
DRC, LVS                                    0 markers over 590 rules, LVS clean          the same
==========================================  ===========================================  ===============================

The worst setup path at sign-off runs from ``u_meter_in.g_lookup[4].value[2]`` to ``u_meter_in.linear_value[2]``, the input meter's linearization; the flow's path report names the same endpoint (+0.149 ns on its parasitics). The worst hold is the pass-through input ``fsi_data[87]``.

Not run: scan patterns, metal fill, a proof of RTL 3.5 against RTL 2.2.

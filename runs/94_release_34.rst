Runs 94 to 100: release 3.4
===========================

Release 3.4 is commit 16a9584: stepping D with the mend of commit 1349fb6 and the eco stage's net repairs that run 95 led to (commit 16a9584). Every clean build below had ``build/`` as a link to an empty folder under /var/cache and ``LAYOUT_THREADS=8 SYNTH_THREADS=8 SIGNOFF_THREADS=8``.

Verdicts
--------

===  ==========================================================  ===========================================================
run  command                                                     result
===  ==========================================================  ===========================================================
94   trial layout of RTL 3.4 in a copy of the working tree       layout, spare, floorplan and reset-path checks pass;
                                                                 sign-off's crossings, slack, electrical, structure, equiv
                                                                 and rtl pass, then lock, design, bench, coverage and
                                                                 mutants; setup +0.095 ns, hold +0.057 ns; routed DEF
                                                                 f7c957a8...
95   ``make signoff``, fresh clone of 1349fb6                    SIGNOFF FAIL ``anteater_d``, 28 passed; antenna (net5504,
                                                                 205.16 against 200 on Metal3) and parasitics
                                                                 (u_gain_ctrl.spare_4_tielo_3_net read open) failed;
                                                                 routed DEF f7c957a8..., as run 94's; every own check
                                                                 passed and each failing case failed; 3,405 s
96   the eco stage's trials on run 94's layout                   the repair's margin on every net: 22 diodes, net5504
                                                                 not among them, antenna still failed; a diode beside
                                                                 net5504's SRAM pin and the tie net routed again:
                                                                 sign-off's antenna, parasitics, slack, electrical,
                                                                 routing, placement, drc, lvs, structure, equiv,
                                                                 crossings, rtl, macros, grid and frozen pass
97   ``make signoff``, fresh clone of 16a9584                    SIGNOFF PASS ``anteater_d``, 30 passed, record written
                                                                 with ``--record``; releases 2.1 and 2.2 built with their
                                                                 routed DEFs 22350fb2... and fe0e9a18... byte for byte;
                                                                 routed DEF 592931b5..., as run 96's last trial, GDS
                                                                 5abcfba1...; every own check passed and each failing
                                                                 case failed; duty run 29.50 mW; 2,696 s
98   the kit's extra DRC rules on run 96's GDS (``make           0 markers over 862 rules, 1,695 s beside run 97; run 96's
     extra-drc-d`` in the trial's copy)                          GDS (64e48eae...) and run 97's hold the same geometry by
                                                                 KLayout's layout comparison
99   ``signoff run --release`` on run 97's build, at 85d3ff0     SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17,
                                                                 with the route row in the pending list; 1,054 s
100  ``.ci/run``, fresh clone of 85d3ff0, empty HOME             ci: 20 passed, 0 failed, 983 s, beside run 99
===  ==========================================================  ===========================================================

Cause and fix
-------------

Release 3.4 changes one term of the frame controller's run-out rule, and the trial layout of run 94 was the first draw of its netlist. Its checks passed, but its sign-off run named only crossings, slack, electrical, structure, equiv and rtl, so the antenna and parasitics checks first ran in the clean build of run 95.

Sign-off's antenna check read a cumulative area ratio of 205.16 on Metal3 of net5504, from load_slew5504 to ``u_gain_ram[3]``'s A_ADDR[3], against 200. The router's own check reads the same net at 191.27, since it counts less of the Metal2 below, and its repair, which judges nets on the global route's model, found 81 nets within its 10% margin and put 22 diodes on them without net5504 (run 96, first trial). Sign-off's extraction read ``u_gain_ctrl.spare_4_tielo_3_net`` with no resistor for its Metal3 jog, so the tie's output reached none of its nine loads, where the flow's extraction and sign-off's LVS join them. Both findings are of this draw alone: release 3.3's layout had neither.

The eco stage now ends with ``flow/d/eco_nets.tcl``, which puts an ``sg13g2_antennanp`` beside the SRAM pin of each net in ``diode_nets`` and routes each net in ``reroute_nets`` again (both in ``flow/d/settings.tcl``). On run 94's layout the diode stood 6 um from the pin, 2 nets were rerouted, and sign-off's layout checks passed (run 96, second trial). The clean build of run 97 gave the same routed DEF byte for byte.

Figures
-------

Release 3.4's routed DEF is sha256 592931b5..., and its GDS 5abcfba1.... The hand-off reports at 140 MHz read +0.503 / +2.178 / +2.595 ns of setup (slow, typical, fast), and the 140 MHz timing views equal the 148.5 MHz ones byte for byte. ``make handoff-d`` built the hand-off folder from run 97's sign-off in its checkout, and ``runs/handoff/anteater_d_*`` now hold release 3.4's manifest and timing summaries (release 3.3's are in commit 51e424b). ``doc/images/routed_d.png`` is run 97's layout. The check lists are in ``runs/excerpts/`` (97, 98 and 99).

==========================================  ===========================================  ===============================
figure (sign-off unless named)              release 3.4 at 6.734 ns, run 97              release 3.3, run 90
==========================================  ===========================================  ===============================
setup WNS, func, slow / typical / fast      +0.095 / +1.768 / +2.187 ns                  +0.214 / +1.752 / +2.208 ns
hold WNS at 60 ps, slow / typical / fast    +0.216 / +0.133 / +0.057 ns                  +0.211 / +0.134 / +0.070 ns
output ports, setup / hold, slow            +1.729 / +0.393 ns                           +1.368 / +0.407 ns
worst transition, slow                      0.686 ns (target 0.85)                       0.734 ns
reset clears to the outputs, slow           +0.196 ns (fso), +1.348 ns (AHB); no reset   +0.271 ns (fso), +2.400 ns
                                            pin reaches an output                        (AHB)
static IR drop, VDD / VSS                   0.099% / 0.191%                              0.113% / 0.172%
power, workload / duty run, typical         43.34 / 29.50 mW                             43.66 / 29.66 mW
frozen against release 2.2                  pins, pin order, outline, TopMetal1,         the same
                                            TopVia1: 0 changes
utilization, layout check                   53.9% (cells 1,101,811 um2); placed 52.1%    54.0% (1,102,402 um2); 52.2%
hold buffers                                1,047, 0.82% of the cell area; 94 on SRAM    1,323, 0.95%; 19 on SRAM
                                            input nets                                   input nets
SRAM clock lead, slow / fast                1.129 / 0.474 ns                             1.126 / 0.472 ns
free sinks, frame / gain / predictor /      26 / 18 / 5 / 18                             43 / 16 / 10 / 19
register side
logic cells, registers                      41,394, 10,190                               41,331, 10,190
coverage, lines / branches                  99.3% / 97.3%                                99.3% / 97.3%
mutants, all / control                      86.7% / 90%                                  86.7% / 90%
spare flops, clk_core / clk_fab / clk_fs    48 / 9 / 6, each in its clock's chain        48 / 9 / 6
route overflow before detailed routing      3 gcells one track into the reserve, none    4 gcells, none over its tracks
                                            over its tracks
ECO start, slow, flow's parasitics          +0.037 ns                                    +0.137 ns
DRC, LVS                                    0 markers over 590 rules, LVS clean          the same
==========================================  ===========================================  ===============================

The worst setup path runs from ``u_hist_ram[2].rdata_q[17]``, a capture register of word B, through the updater's compare to ``u_tile_history.write_a[35]`` (COUNT); the register's output drives 65 fF before its first buffer. The worst hold is the pass-through input ``fsi_data[74]``.

Not run: scan patterns, metal fill, a proof of RTL 3.4 against RTL 2.2. The control unit bench ran by hand on RTL 3.4, where it passes (99 sweeps, 1,456,689 checks), and on RTL 3.3, where its new sequence fails; no make target runs it. A first run of the extra DRC rules, started beside run 95, read a GDS that the trials replaced while it ran, and is not counted.

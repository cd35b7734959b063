Runs 87 to 93: release 3.3
==========================

Release 3.3 is commit 4296795: stepping D with the two mends of commit 6f8f172 and the changes that run 86's trials and the clean builds of runs 87 to 89 led to. Every clean build below had ``build/`` as a link to an empty folder under /var/cache and ``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=8``.

Verdicts
--------

===  ==========================================================  ===========================================================
run  command                                                     result
===  ==========================================================  ===========================================================
87   ``make signoff``, fresh clone of 77fb7e0                    SIGNOFF FAIL ``anteater_d``, 26 passed; bench, gatesim,
                                                                 coverage and mutants failed on ``+test=raster
                                                                 +then=dirty_walk``, whose table writes ended with ERROR
                                                                 since raster leaves ENABLE set; routed DEF ce3ed198...;
                                                                 stopped in the own checks
88   ``make signoff``, fresh clones of 43877c2 and 49e5060       the first stopped in sign-off when the control unit bench
                                                                 found a frame swept with the previous frame's flash
                                                                 limit (commit 35a082b); the second stopped when sign-off's
                                                                 crossings check found rst_core_n reaching core_reset and
                                                                 the ready flops with test_mode held low (commit e261f03)
89   ``make signoff``, fresh clone of 0f0bdcc                    SIGNOFF PASS ``anteater_d``, 30 passed; routed DEF
                                                                 d0495e17..., GDS 32148a74...; two own checks failed:
                                                                 the register bench's four-state run, which left the
                                                                 bridge's new copy hold open (commit 3472b8a), and the
                                                                 floorplan check's band before the tree, 52.2% against
                                                                 52% (commit 4296795)
90   ``make signoff``, fresh clone of 4296795                    SIGNOFF PASS ``anteater_d``, 30 passed, record written
                                                                 with ``--record``; releases 2.1 and 2.2 built with their
                                                                 routed DEFs 22350fb2... and fe0e9a18... byte for byte;
                                                                 routed DEF d0495e17..., as run 89's, GDS 93d61a5f...;
                                                                 every own check passed and each failing case failed;
                                                                 duty run 29.66 mW; 2,691 s
91   the kit's extra DRC rules on run 89's GDS (``make           0 markers over 862 rules, 4,350 s beside runs 89 and 90;
     extra-drc-d``'s command, run directly)                      run 89's GDS (32148a74...) and run 90's hold the same
                                                                 geometry by KLayout's layout comparison and differ only
                                                                 in the file's header
92   ``signoff run --release`` on run 90's build, at 51e424b     SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17,
                                                                 with the route row in the pending list as a project key;
                                                                 1,059 s
93   ``.ci/run``, fresh clone of 51e424b, empty HOME             ci: 19 passed, 0 failed, 939 s, beside run 92
===  ==========================================================  ===========================================================

Cause and fix
-------------

Run 87 chained ``dirty_walk`` after the raster run in sign-off's bench, to kill the mutant that never shrinks the dirty region (survivor 97 of the function checks). Alone the test passes, but after raster the block is enabled, and its table writes end with ERROR. The test needs no table of its own and no longer writes one.

While run 88's first build ran, the control unit bench, brought to RTL 3.3, found that the sweep pending copy takes the closing frame's flash limit from the look-ahead thresholds, which hold the frame before's while an SOF waits for that frame's settle. The RTL now takes the pending copy's in those cycles. Its second build failed sign-off's crossings check: synthesis had folded a reset synchronizer's test bypass into the logic behind it, and with test_mode held low the structure no longer cut rst_core_n from the domain's flops. Each synchronizer's bypass is now an instantiated mux that synthesis keeps.

Run 89's register bench left the bridge's new copy_hold input open, which the four-state run reads as unknown, so no copy arrived there. The bench now drives it and checks that a held copy stays offered. The floorplan check's band before the tree ends at the final budget of the outline; stepping D keeps stepping C's outline, whose budget is the layout check's 54%, and release 3.3 places at 52.2% (release 3.2 at 51.98%). Stepping D's band now ends at 54%.

Figures
-------

Release 3.3's routed DEF is sha256 d0495e17..., the same as run 86's trial m and run 89, and its GDS 93d61a5f.... The hand-off reports at 140 MHz read +0.622 / +2.162 / +2.616 ns of setup (slow, typical, fast), and the 140 MHz timing views equal the 148.5 MHz ones byte for byte. ``make handoff-d`` built the hand-off folder from run 90's sign-off in its checkout, and ``runs/handoff/anteater_d_*`` now hold release 3.3's manifest and timing summaries (release 3.2's are in commit 92b7fa3). ``doc/images/routed_d.png`` is run 90's layout. The check lists are in ``runs/excerpts/`` (90, 91 and 92).

==========================================  ===========================================  ===============================
figure (sign-off unless named)              release 3.3 at 6.734 ns, run 90              release 3.2, run 81
==========================================  ===========================================  ===============================
setup WNS, func, slow / typical / fast      +0.214 / +1.752 / +2.208 ns                  +0.409 / +1.731 / +2.158 ns
hold WNS at 60 ps, slow / typical / fast    +0.211 / +0.134 / +0.070 ns                  +0.265 / +0.155 / +0.077 ns
output ports, setup / hold, slow            +1.368 / +0.407 ns                           +1.826 / +0.467 ns
worst transition, slow                      0.734 ns (target 0.85)                       0.740 ns
reset clears to the outputs, slow           +0.271 ns (fso), +2.400 ns (AHB); no reset   +0.408 ns (fso), +2.619 ns
                                            pin reaches an output                        (AHB)
static IR drop, VDD / VSS                   0.113% / 0.172%                              0.109% / 0.179%
power, workload / duty run, typical         43.66 / 29.66 mW                             43.36 / 29.42 mW
frozen against release 2.2                  pins, pin order, outline, TopMetal1,         the same
                                            TopVia1: 0 changes
utilization, layout check                   54.0% (cells 1,102,402 um2); placed 52.2%    53.8% (1,095,928 um2)
hold buffers                                1,323, 0.95% of the cell area; 19 on SRAM    1,147, 0.83%; 164 on SRAM
                                            input nets                                   input nets
SRAM clock lead, slow / fast                1.126 / 0.472 ns                             1.145 / 0.473 ns
free sinks, frame / gain / predictor /      43 / 16 / 10 / 19                            36 / 26 / 8 / 26
register side
logic cells, registers                      41,331, 10,190                               41,211, 10,125
coverage, lines / branches                  99.3% / 97.3%                                99.4% / 97.7%
mutants, all / control                      86.7% / 90%                                  90% / 90%
spare flops, clk_core / clk_fab / clk_fs    48 / 9 / 6, each in its clock's chain        48 / 9 / 6
route overflow before detailed routing      4 gcells one track into the reserve, none    1 gcell, none over its tracks
                                            over its tracks
ECO start, slow, flow's parasitics          +0.137 ns                                    +0.328 ns
DRC, LVS                                    0 markers over 590 rules, LVS clean          the same
==========================================  ===========================================  ===============================

Not run: scan patterns, metal fill, a proof of RTL 3.3 against RTL 2.2.

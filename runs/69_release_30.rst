Runs 68 to 73: release 3.0
==========================

Release 3.0 is stepping D at 148.5 MHz (runs 65 to 67, Stepping D layout). These runs built it and release 2.2 from clean checkouts, signed them off and tried a metal revision on release 3.0's layout. Every clean run had ``build/`` as a link to an empty folder under /var/cache and ``LAYOUT_THREADS=8 SYNTH_THREADS=4``, with ``SIGNOFF_THREADS=6`` in run 68 and 8 in run 69.

Verdicts
--------

===  ==========================================================  ===========================================================
run  command                                                     result
===  ==========================================================  ===========================================================
68   ``make signoff-2.2``, fresh clone of 74e7ea9                SIGNOFF PASS ``anteater_c22``, 30 passed, every own check
                                                                 and failing case; routed DEFs 22350fb2... (release 2.1)
                                                                 and fe0e9a18... (release 2.2), as runs 51 and 60;
                                                                 4,768 s beside stepping D's builds
69   ``make signoff``, fresh clone of 1a201d3                    SIGNOFF PASS ``anteater_d``, 30 passed, record written
                                                                 with ``--record``; releases 2.1 and 2.2 built with the
                                                                 same DEFs; own checks: all but two passed, below; duty
                                                                 run 29.11 mW; 5,606 s
70   ``signoff run --release`` on run 69's build                 SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17;
                                                                 about 2,200 s
71   ``make extra-drc-d`` on run 69's GDS                        0 markers over 862 rules (GDS sha256 c09cecf7..., the
                                                                 hand-off's), 4,082 s
72   trial metal revision in run 69's own checks                 ``0x464C_4401``: one load moved between ties, one net
                                                                 routed (4.7 um); frozen 7 of 7
73   ``.ci/run``, fresh clone of dbd3c76, empty HOME             ci: 17 passed, 0 failed, 1,089 s, alone on the machine
===  ==========================================================  ===========================================================

Two of run 69's own checks failed:

- ``make layout-targets-d`` failed on utilization alone: 54.1% against the layout check's 52 plus or minus 2 points (run 67). It is an open item.
- ``make test-transition-d`` failed because the transition check passed its failing case at 0.50 ns. The check took the pin with the least slack, and on this layout that is an SRAM clock pin with a tight limit of its own and 0.19 ns. Commit 8578abf takes the largest transition of every pin. On run 69's build the check then read 0.687 ns at ``u_meter_in.product[8]`` (sign-off 0.688 ns) and failed its case at 0.50 ns, as it must. ``make transition-d test-transition-d`` ran again on the build at 8578abf, not in a new clean run.

Figures
-------

Run 69 built release 2.1 with run 51's routed DEF and release 2.2 with run 60's. Release 3.0's routed DEF is sha256 7dd75689... and its GDS c09cecf7..., which runs 70 and 71 read and the hand-off folder carries.

==========================================  ===========================================  ===============================
figure (sign-off unless named)              release 3.0 at 6.734 ns, run 69              release 2.2 at 7.142 ns, run 68
==========================================  ===========================================  ===============================
setup WNS, func, slow / typical / fast      +0.404 / +1.722 / +2.230 ns                  +0.447 / +2.184 / +2.633 ns
the same at 140 MHz, hand-off views         +0.812 / +2.138 / +2.645 ns                  not applicable
hold WNS at 60 ps, slow / typical / fast    +0.254 / +0.151 / +0.076 ns                  +0.303 / +0.173 / +0.087 ns
output ports, setup / hold, slow            +1.375 / +0.431 ns                           +2.100 / +0.387 ns
worst transition, slow                      0.688 ns (target 0.85)                       0.719 ns
static IR drop, VDD / VSS                   0.118% / 0.196%                              0.109% / 0.192%
power, workload / duty run, typical         42.83 / 29.11 mW                             38.18 / 25.61 mW
frozen against release 2.2                  pins, pin order, outline, TopMetal1,         not applicable
                                            TopVia1: 0 changes
utilization, layout check                   54.1% (cells 1,105,518 um2)                  53.0%
hold buffers                                2,622, 2.06% of the cell area                1,870, 1.45%
SRAM clock lead, slow / fast                1.098 / 0.467 ns                             1.128 / 0.479 ns
free sinks, frame / gain / predictor /      93 / 93 / 22 / 31                            90 / 79 / 16 / 23
register side
logic cells, registers                      40,472, 10,071                               39,682 (RTL 2.2)
coverage, mutants                           99.6% / 98.2%, 96.7% / 90%                   99.6% / 98.2%, 93.3% / 90%
spare flops, clk_core / clk_fab / clk_fs    48 / 9 / 6, each in its clock's chain         48 / 0 / 0
==========================================  ===========================================  ===============================

The mutants' survivors are 18 (a reset value that no output shows), 95 and 96 (specification, Mutant survivors). Release 2.2's survivor 27 is gone, because the expression that it changed now reads the bank's own copy of the initialization flag.

The worst setup path at the slow corner is the look-ahead meter's normalization (``u_meter_in.total_recip[12]`` to ``partial_9[33]``). At 140 MHz the same layout keeps +0.812 ns.

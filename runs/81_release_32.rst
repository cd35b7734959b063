Runs 81 to 85: release 3.2
==========================

Release 3.2 is commit a758f08: stepping D with the seven mends of commit 677b95c and the changes that run 80's trials led to. These runs built it from a clean checkout and signed it off, ran ``--release`` and the kit's extra DRC rules on that build, ran CI on the records' commit, and built and signed off release 2.2 again from a fresh clone of the commit after. The clean run had ``build/`` as a link to an empty folder under /var/cache and ``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=8``.

Verdicts
--------

===  ==========================================================  ===========================================================
run  command                                                     result
===  ==========================================================  ===========================================================
81   ``make signoff``, fresh clone of a758f08                    SIGNOFF PASS ``anteater_d``, 30 passed, record written
                                                                 with ``--record``; releases 2.1 and 2.2 built with their
                                                                 routed DEFs 22350fb2... and fe0e9a18... byte for byte;
                                                                 every own check passed and each failing case failed;
                                                                 duty run 29.42 mW; about 43 minutes
82   ``signoff run --release`` on run 81's build                 SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17,
                                                                 with the route row in the pending list as a project key;
                                                                 about 15 minutes
83   the kit's extra DRC rules on run 81's GDS (``make           0 markers over 862 rules (GDS sha256 71dd0445..., the
     extra-drc-d``'s command, run directly)                      hand-off's), 4,599 s beside runs 81, 82 and 84
84   ``.ci/run``, fresh clone of 348dce9, empty HOME             ci: 18 passed, 0 failed, 749 s, beside run 83's last
                                                                 minutes
85   ``make signoff-2.2``, fresh clone of 6091007                SIGNOFF PASS ``anteater_c22``, 30 passed; routed DEFs
                                                                 22350fb2... (release 2.1) and fe0e9a18... (release 2.2),
                                                                 as runs 51 and 60; every own check passed and each
                                                                 failing case failed (transition 0.719 ns); 1,855 s
===  ==========================================================  ===========================================================

Figures
-------

Release 3.2's routed DEF is sha256 3767df09..., the same as run 80's trial A, and its GDS 71dd0445.... The hand-off reports at 140 MHz read +0.817 / +2.139 / +2.565 ns of setup (slow, typical, fast), and the 140 MHz timing views equal the 148.5 MHz ones byte for byte. ``make handoff-d`` built the hand-off folder from run 81's sign-off in its checkout, and ``runs/handoff/anteater_d_*`` now hold release 3.2's manifest and timing summaries (release 3.1's are in commit efc1a18). ``doc/images/routed_d.png`` is run 81's layout.

==========================================  ===========================================  ===============================
figure (sign-off unless named)              release 3.2 at 6.734 ns, run 81              release 3.1, run 75
==========================================  ===========================================  ===============================
setup WNS, func, slow / typical / fast      +0.409 / +1.731 / +2.158 ns                  +0.320 / +1.709 / +2.218 ns
hold WNS at 60 ps, slow / typical / fast    +0.265 / +0.155 / +0.077 ns                  +0.260 / +0.148 / +0.068 ns
output ports, setup / hold, slow            +1.826 / +0.467 ns                           +1.335 / +0.448 ns
worst transition, slow                      0.740 ns (target 0.85)                       0.712 ns
reset clears to the outputs, slow           +0.408 ns (fso), +2.619 ns (AHB); no reset   not checked
                                            pin reaches an output
static IR drop, VDD / VSS                   0.109% / 0.179%                              0.119% / 0.198%
power, workload / duty run, typical         43.36 / 29.42 mW                             42.83 / 29.11 mW
frozen against release 2.2                  pins, pin order, outline, TopMetal1,         the same
                                            TopVia1: 0 changes
utilization, layout check                   53.8% (cells 1,095,928 um2)                  53.9% (1,100,058 um2)
hold buffers                                1,147, 0.83% of the cell area; 164 on        2,037, 1.60%; 527 on SRAM
                                            SRAM input nets                              input nets
SRAM clock lead, slow / fast                1.145 / 0.473 ns                             1.101 / 0.468 ns
free sinks, frame / gain / predictor /      36 / 26 / 8 / 26                             93 / 93 / 22 / 31
register side
logic cells, registers                      41,211, 10,125                               40,472, 10,071
coverage, lines / branches                  99.4% / 97.7%                                99.6% / 98.2%
mutants, all / control                      90% / 90%                                    96.7% / 90%
spare flops, clk_core / clk_fab / clk_fs    48 / 9 / 6, each in its clock's chain        48 / 9 / 6
route overflow before detailed routing      1 gcell one track into the reserve, none     10 gcells, none over tracks
                                            over its tracks
DRC, LVS                                    0 markers over 590 rules, LVS clean          the same
==========================================  ===========================================  ===============================

Own checks
----------

Every own check of ``make own-checks-d`` passed and each failing case failed: the bench on RTL 3.2 with its 22 tests in Verilator and the project's simulator at 6.734 and 7.142 ns; ``test-mends-32``, in which each of the seven new tests fails on RTL 3.0 on its own check; the register bench, and release 3.2's register bench on RTL 3.0, which fails on WINDOW's reset value in both runs; the model bench; the reset bench and its case; the bench and the reset bench on both netlists; the proof of the placed netlist (EQUIVALENT); the frame; the path report; the reset paths and their case on release 2.2's netlist; revision ties; spare cells; pin order; floorplan and layout targets; hold at 60 ps (fast worst +0.071 ns on the flow's parasitics); transition (0.740 ns); scan shift through 10 chains; free sinks; gate enables; and the trial metal revision 0x464C_4401 (one load moved, 11.0 um routed, frozen 7 of 7).

Mutants
-------

Five of the fifty drawn mutants survive, within both bars (27 of 30 and 18 of 20). Survivors 17, 95 and 96 are release 3.1's (survivor 17 was numbered 18 there). The two new ones change nothing that a port shows, as read in the RTL, though neither was proved:

- Survivor 21 takes the reset off the pass-through's input ``ctrl`` flops. The output stage is released one clk_fs edge after the input stage, so it first loads the input stage after that stage has loaded ``fsi_ctrl``, and the input stage's reset value never reaches ``fso_ctrl``.
- Survivor 30 holds the sweep's write-back condition high in the history bank's multiplexer, which sets the bank's mask and bits 36:33 of its write data on a sweep's read, when the SRAM ignores both.

Sign-off's twelve bench runs never make the sweep write back, so lines 827 to 829 of ``anteater.sv`` are uncovered there; ``stamp_wrap`` and the control unit bench exercise them.


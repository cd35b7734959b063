Run 86: release 3.3's trial layouts
===================================

Release 3.3 mends two causes in RTL 3.2 and keeps stepping D's floorplan, pins and grid. Each trial below built stepping D from synthesis to GDS in a copy of the working tree with ``LAYOUT_THREADS=8``, and was judged with the layout check and, where named, sign-off's slack and electrical checks (``make slack-d``). A new netlist places anew, so each layout differs from the last in more than its change.

Trials
------

=====  ==============================================  ===========  ==============  =================  ==========================================
trial  RTL or flow against the row before              utilization  hold buffers    sign-off slack     finding
                                                                    (on SRAM        setup / hold, ns
                                                                    inputs)
=====  ==============================================  ===========  ==============  =================  ==========================================
a      epochs, a stale write-back slot by word, a      not judged   not judged      not run            synthesis 1,600,039 um2 with the macros,
       third copy of the thresholds                                                                    16,273 over RTL 3.2; stopped at the route
b      stale slots by bank again, with the epoch       54.4%        1,718 (464)     +0.460 / +0.086    over the 54% budget by 13,233 um2 of cells
       checked where a word is used
c      the grid and the sweep's epoch read from        54.2%        1,312 (561)     not run            over by 7,430 um2
       their holders, a 4-bit close stamp
d      c with hold 20 ps over the uncertainty, SRAMs   54.0%        925 (329)       -0.520 / +0.060    over by 1,410 um2; shift-mode recovery from
       the same                                                                                        ``rst_fs_n`` to the input stage misses
e, f   c and d with an SRAM lead of 0.50 ns fast       not judged   not judged      not run            lead 0.563 ns in one buffer step; the route
                                                                                                       stage stops on 1 gcell over its tracks
g      d with the SRAMs at the uncertainty alone       54.0%        732 (132)       -0.497 / +0.062    over by 16 um2; the same recovery miss
h      g with the input stage's synchronizer held to   54.1%        921 (58)        not read           over by 5,144 um2
       the corridor's foot
i      h with the thresholds of an early SOF kept in   53.9%        1,213 (4)       +0.359 / +0.055    every check run passes (below)
       the pending copy, not in a third copy
j      i with the epochs' bookkeeping mended and the   not judged   not judged      not run            the route stage stops: 1 gcell over its
       closing frame's own flash limit                                                                 real tracks by the corridor's foot
k      j with the route stage's limit of gcells over   54.0%        1,360 (4)       +0.142 / +0.051    detailed routing ends with no violation,
       real tracks at 1 for stepping D                                                                 but a spare flop of u_gain_ctrl stands
                                                                                                       64 um from its unit's registers
l      j with the epochs' run-out counted against      53.8%        924 (4)         +0.073 / +0.060    passes the checks run on it, but the
       the swept epoch, the route limit at 0 again                                                     clean build's crossings check fails
m      l with each reset synchronizer's bypass a       54.0%        1,323 (19)      +0.214 / +0.070    every check run passes (below); the
       kept mux cell                                                                                   layout of runs 89 to 91
=====  ==============================================  ===========  ==============  =================  ==========================================

Cause and fix
-------------

The first RTL added 144 registers to the frame controller and the sweep, about 9,000 um2 of scan flops, and the trials read 10,500 to 16,900 um2 more cells than release 3.2 apart from hold buffers, whose count moved by hundreds between placements. Release 3.2 had left 7,600 um2 under the 54% budget, so no placement of that RTL fitted. Three changes made room. The sweep takes the running grid from the frame controller's sweep copy and hands its epoch back, and the drain-end sample compares 4 bits of stamp, which saved 17 registers (trial c). The thresholds of an SOF that comes while the frame before waits for its settle stay in the pending copy until that settle, and the register bridge holds a copy that completes in those at most 7 cycles, so the frame controller needs no third copy of the 64 threshold bits (trial i, 5,588 um2 of synthesis area). Hold repair aims at 20 ps over the 60 ps uncertainty and at the uncertainty alone on SRAM inputs, from sign-off's readings of +0.086 ns with 40 ps and +0.062 ns with these figures at the fast corner (trials b, d, g).

Trials d and g missed the shift mode's 8 ns from ``rst_fs_n`` to the input stage's clears by about 0.5 ns. Placement had put the input stage's reset synchronizer, whose test mux the path passes, in the corridor's head, so the path crossed the die twice through 50 slew buffers; trial b, with the synchronizer at the foot, read +3.25 ns there. The fs_input region now holds the synchronizer with the stage.

Trial j left 16 gcells over by a track after repair, one of them over its real tracks: a vertical gcell on the west flank of the corridor's foot with 8 tracks, counted at 10 against 9.4 with the smallest reserve, since the congestion report names no layer. The same flank was the fullest gcell of trial i too (24 against 23). The foot holds the input stage, its spares and its synchronizer at 77% of its rows, so the buffers that repair adds to its nets stand west of it. Trial k let the route stage go on with one such gcell, and detailed routing ended with no violation, but the spare check then found a spare flop of the sweep 64 um from the sweep's registers, against a reach of 40 um: the group had been placed beside registers that the placement stage's repair later moved. Trial l, with the next RTL change, left 2 gcells one track into the reserve and none over their tracks, so the route stage's limit stayed at 0, and every spare flop stood within reach. Its clean build (run 88) then failed sign-off's crossings check: synthesis had folded a reset synchronizer's test_mode select into the logic behind it, so that rst_core_n reached core_reset, the ready flops and cv_tvalid structurally with test_mode held low. Each synchronizer's bypass is now an instantiated mux that synthesis keeps (trial m).

Raising the SRAM lead (trials e and f) would have cut the hold buffers on the history macros' bit masks, but one delay buffer took the lead from 0.472 to 0.563 ns, and both layouts stopped at the route stage with a gcell over its tracks. The setting went again.

Trial m, before its clean build
-------------------------------

====================================================  ===========================================
check                                                 result
====================================================  ===========================================
bench, 26 tests, Verilator, seed 1                    all pass
control and measure unit benches                      pass
sign-off ``--only`` slack, electrical, structure,     pass: setup +0.214 ns, hold +0.070 ns
equiv, crossings, rtl
layout targets                                        pass, 54.0% (1,102,402 um2 of cells, 1,174 under
                                                      the budget)
reset paths (slow, sign-off parasitics)               pass; clears reach fso with +0.395 ns
spare cells                                           pass
route overflow after repair                           4 gcells one track into the reserve, none
                                                      over their tracks
====================================================  ===========================================

Synthesis of trial i's RTL gave 42,774 cells and 1,587,696 um2 with the macros, against RTL 3.2's 42,710 and 1,583,766 um2. The three changes to the epochs' bookkeeping that followed (commit df2c645) gave a layout at 53.9% with +0.138 ns of setup and +0.058 ns of hold at sign-off, the routed DEF of run 87 (ce3ed198...), and trials j to m followed the three changes after it.

Not run on the trials: coverage, mutants, power, IR, DRC and LVS; they belong to the clean build.

Run 80: release 3.2's trial layouts
===================================

Release 3.2 mends seven causes in RTL 3.0 (commit 677b95c) and keeps stepping D's floorplan, pins and grid. Each trial below built stepping D from synthesis to GDS in ``/work/main`` with the RTL and settings of its row, with ``LAYOUT_THREADS`` of 6 or 8, and was judged with the layout check, the spare check, the reset-path check and, where named, sign-off's checks run with ``--only``. Each layout differs from the last in more than its change, since a new netlist places anew; the flow is otherwise deterministic (the first build of this session gave release 3.1's routed DEF, 5e650bf0..., byte for byte).

Trials
------

=====  ==============================================  ===========  ==============  ==============  ==========================================
trial  RTL or flow against the row before              utilization  hold buffers    gcells over     finding
                                                                    (on SRAM        after repair,
                                                                    inputs)         real tracks
=====  ==============================================  ===========  ==============  ==============  ==========================================
a      the seven mends, and the table request          53.9%        1,152 (316)     17, 0           fso's clear 1.487 ns past its output
       cleared from the pin itself                                                                  delay; sign-off slack +0.453 / +0.062 ns
b      the output stage's own synchronizer, held       not run      1,368           14, 0           reset paths pass (fso +0.445 ns);
       to the corridor's head                                                                       sign-off crossings fail on the table
                                                                                                    request's clear from the pin
c      the table request clears with the               54.1%        1,273           3, 0            fso -0.596 ns again; over the 54%
       synchronized reset again
d      a stale write-back slot by bank, not word;      54.0%        2,255 (1,544)   1, 0            fso +0.346 ns, but the flow then repairs
       clear arcs timed in the flow                                                                 hold through clear arcs; over the 54%
e      clear arcs untimed again; eight copies of a     53.8%        1,833 (958)     5, 0            fso +0.238 ns; two spare flops of
       third flop clear the output stage                                                            u_gain_ctrl 105 and 110 um from its
                                                                                                    registers; sign-off's 14 groups pass
f      the sweep's stamp and window copies moved to    54.2%        2,527 (1,068)   9, 0            a spare flop of u_frame_ctrl 108.6 um
       frame_ctrl                                                                                   from its registers; over the 54%
g      no copies: the sweep ages at the updater's      not judged   not judged      8, 2            the route stage stops: gcells over
       stamp; hold into the SRAMs 40 ps over the                                                    their real tracks by the east history
       uncertainty in place of 80                                                                   macros and at the corridor's foot
g'     g with 80 ps into the SRAMs again               not judged   not judged      2 over real     the same stop
A      g with a Metal2 reserve of 0.25 in place of     53.8%        1,147 (164)     1, 0            every check passes (below)
       0.4
=====  ==============================================  ===========  ==============  ==============  ==========================================

Cause and fix
-------------

The first trial reset the pass-through's output stage from the synchronizer by the input stage, so the clear crossed the die through a chain of slew buffers (2.1 ns) and reached ``fso_data[1]`` at 5.29 ns against 3.80 ns required. The flow does not time clear arcs, and sign-off does not either, so ``scripts/reset_paths.tcl`` times them on the routed netlist with the sign-off parasitics. The output stage now has its own synchronizer in the corridor's head, and eight copies of a third flop each clear 18 of its flops, which sign-off's crossings check accepts where copies of the second flop would not be (a first stage must feed one flop).

Timing the clear arcs in the whole flow (trial d) fixed the path but made hold repair add 1,544 buffers on SRAM inputs, so that setting went again. The trials show hold buffers on SRAM inputs from 164 to 1,544 between placements, because release 3.2's write-back drives the history SRAMs' bit masks and word B's address, which were constant or shared before. Mending hold there to 40 ps over the 60 ps uncertainty keeps the layout inside the 54% budget with room (53.8%, 7,600 um2 under).

Trials e and f placed the sweep's copies of the frame stamp and window, 15 flops, between their source and their loads and away from the rest of their unit, so the spare step aimed two groups at them, and legalization then moved the copies over 100 um from the groups. The sweep now reads the updater's stamp and window at the tile's read, which ages no stamp wrongly (specification, Gain controller), and has no such flops.

The sweep's read of word B adds 96 wires from the history macros. With 0.4 of Metal2 kept back, trials g and g' left two gcells over their real tracks, which the route stage refuses. Run 74 had found 0.25 the Metal2 reserve with the fewest gcells over (1), and trial A with it leaves 1 gcell one track into the reserve after repair and none over its real tracks. Detailed routing of A ended with no violation.

Trial A, before its clean build
-------------------------------

====================================================  ===========================================
check                                                 result
====================================================  ===========================================
bench, 22 tests, Verilator, seed 1                    all pass; random, short_vblank, vblank_zero,
                                                      stamps, early_close and pairing also pass
                                                      with seeds 2 and 3 (the project's simulator
                                                      ran them on trial a's RTL; run 81 runs both)
sign-off ``--only`` design, structure, crossings,     all 17 groups pass
equiv, frozen, placement, antenna, electrical,
slack, bench, clocks, constrained, exceptions, sdc,
rtl, routing, gatesim
reset paths (slow, sign-off parasitics)               no reset pin reaches an output; clears
                                                      +2.620 ns (AHB), +0.408 ns (fso)
layout targets                                        pass, 53.8% (1,095,928 um2 of cells)
spare cells and its failing case, hold at 60 ps,      pass
free sinks, gate enables, floorplan, pin order,
revision ties, frame, scan shift and their cases
====================================================  ===========================================

Synthesis of RTL 3.2 gives 42,710 cells and 10,125 registers, against RTL 3.0's 41,943 and 10,071 (1,583,766 and 1,573,778 um2 with the macros).

Not run on the trials: coverage, mutants, power, IR, DRC and LVS; they belong to run 81.

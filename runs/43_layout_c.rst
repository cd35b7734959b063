Run 43: the first layouts of stepping C's gated RTL
===================================================

Run 43 took RTL 2.0 (commit b8de55a, 173 clock gates) through stepping C's flow from run 42, with eight layout threads throughout. Synthesis gave 41,367 cells and 9,892 registers, with an estimated 0.13 ns to spare at 7.142 ns. The outline came out at 2144.16 x 1655.64 um (3,549,957 um2), smaller than run 42's, because the gates take the place of most recirculation multiplexers (780,243 um2 of cells against 796,975). The placed design's global route had no gcell over its adjusted capacity, where run 42's had 43.

=====  =============================================  =============  ============  ===============  ===============================
trial  change                                         setup, slow    hold, fast    gcells into the  sign-off checks
                                                      (sign-off)     at 60 ps      reserve / over
                                                                                   their tracks
=====  =============================================  =============  ============  ===============  ===============================
43a    run 42's flow on RTL 2.0                       +0.104 ns      +0.086 ns     not kept / 0     27 passed, DRC, IR and record
                                                                                                    failed
43b    the lower gain pair under an N row             +0.373 ns      +0.066 ns     1 / 0            slack, electrical, DRC and IR
                                                                                                    pass
43c    mouth blockages 80 um wide, not kept           not routed     not routed    1 / 1            not run
43d    every signal pin in stepping A's order         +0.179 ns      +0.090 ns     2 / 0            slack and electrical pass
43e    43d from a fresh clone of 02941cd              +0.179 ns      +0.090 ns     2 / 0            SIGNOFF PASS, 29 passed
=====  =============================================  =============  ============  ===============  ===============================

43a. Sign-off's full run failed three checks. The IR check read feed points written from run 42's larger outline, one of which lay on no VSS strap; ``make feed-points-c`` wrote them again from the new DEF. The record check had no row for ``anteater_c``, as expected before a run with ``--record``. DRC found two markers of rule NW.b1 (1.8 um of p-well between n-wells of different nets) at the top edges of ``u_gain_ram[2]`` and ``u_gain_ram[3]``, at (1413.60, 735.93) and (1890.24, 735.93). The lower gain pair is mirrored, so its n-well reaches its top edge, which faces the gain channel with no halo. In run 43a the first row above that edge was an FS row, whose n-well lies at its foot, 1.17 um from the macros'. In stepping A the same edge met an N row, whose p-well lies there. Sign-off's power check read 37.44 mW on the workload run and 24.95 mW on the duty run (``-D workload=duty``).

43b. The floorplan now moves the lower gain pair up by one row where the row above it would be an FS row. DRC passed with 0 markers over 590 rules and IR with 0.094% and 0.131%.

43c. The route stage's global route left one gcell one track into the layer adjustment's reserve, beside ``u_hist_ram[3]``'s west edge by the history channel. Soft blockages 80 um wide in place of 60 um at the channel mouths moved it 15 um east and took it over its tracks (capacity 5, usage 6), so they were dropped.

43d. ``place_pins`` had put every pin on stepping A's edge, but in another order on every edge (none of the 92 west pins stood in A's order). The floorplan now places each signal pin from ``flow/c/pin_order.txt``, which ``scripts/pin_order.py`` writes from release 1.0's routed DEF, and ``make pin-order-c`` checks the order. Setup fell from +0.373 to +0.179 ns, on a path inside ``u_meter_in`` (``g_lookup[3].value[6]`` to ``linear_value[16]``) that the new pins do not touch, so the change is the placer's response to a new start. The route stage's global route left two gcells one track into the reserve and none over its tracks, and the router routed them with no violation. The tree builder filled this run's leaves to about 3 sinks where run 43b's took 6, so the free sinks rose from 32, 29, 6 and 16 to 148, 146, 20 and 35.

43e. ``make signoff`` from a fresh clone of 02941cd, with ``build/`` a link to an empty folder and ``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=8`` on eight cores, rebuilt the layout of 43d with the same routed DEF (sha256 dbbabbc3...), gave SIGNOFF PASS on ``anteater_c`` with 29 checks passed, and passed every own check of that commit, in 1,637 s. The duty run read 25.04 mW.

Two own checks were mended in run 43, and neither change touches the layout. The SRAM lead's failing case of stepping A reads the placed design, where stepping C's flops behind unbuffered gates arrive so late that the SRAMs lead by 4.7 ns. It now moves every SRAM clock pin onto a register leaf of the routed layout (``tests/cases/sram_late.tcl``), where the lead reads -0.118 ns. The free-sinks check compared rounded leaf arrivals with the clock's unrounded range, so a leaf of the earliest register read as outside it.

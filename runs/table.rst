Run table
=========

Every run below is the full-size design at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and 0.2 ns setup uncertainty. Runs 1 to 15 stop at global route with ideal clocks: placement timing uses placement parasitics and global-route timing the global router's, and hold and DRC are not judged there. Runs 16 and later are routed, and their timing comes from extracted parasitics: from the sign-off command's slack check where no mark follows the figure, from the flow's own report where (flow) follows it. Hold is the fast corner's worst slack at the 40 ps of stepping A unless named. DRC counts the sign-off command's markers over 590 rules, or the router's violations where the command did not run. TNS is 0 wherever WNS is positive.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 9 9 9 11 9 9 11 9

   * - run
     - change
     - stage reached
     - WNS placed (ns)
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (gcells)
     - DRC markers
     - cell area (um2)
     - record
   * - 0
     - first synthesis, 30 and 20 tile columns
     - synthesis
     -
     - -0.27 estimate
     - not recorded
     - not judged
     - not run
     - not run
     - 800,000
     - :doc:`00_first_synthesis`
   * - 1
     - flow on the real RTL, no setup repair
     - global route
     - -2.17
     - -3.01
     - -247.2
     - not judged
     - 3,382
     - not run
     - 1,006,665
     - :doc:`01_first_placement`
   * - 2
     - setup repair at placement, growth 1.32
     - global route
     - +0.25
     - -2.81
     - -44.3
     - not judged
     - 4,387
     - not run
     - not recorded
     - :doc:`01_first_placement`
   * - 3
     - meter and interpolator RTL fixes, gain cluster centred, routability-driven placement
     - global route
     - +0.29
     - -2.74
     - -88.5
     - not judged
     - 3,823
     - not run
     - not recorded
     - :doc:`03_macro_detours`
   * - 4
     - 160 um gain channel, registered look-ahead configuration and table word
     - global route
     - +0.35
     - -0.09
     - -0.09
     - not judged
     - 1,238
     - not run
     - not recorded
     - :doc:`03_macro_detours`
   * - 5
     - 60 um gap in the gain rows, history pairs 90 um out
     - global route
     - +0.34
     - -0.01
     - -0.01
     - not judged
     - 690
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 6
     - meter placement regions by instance name
     - global route
     - -1.52
     - -1.53
     - -135.2
     - not judged
     - 67,807
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 7
     - corridor inside the stacks kept free of cells (run 6 reverted)
     - global route
     - +0.28
     - -1.18
     - -1.74
     - not judged
     - 226
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 8
     - whole N2 gap kept free of cells
     - global route
     - +0.23
     - -1.97
     - -15.71
     - not judged
     - 941
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 9
     - run 7 again, to see that runs repeat
     - global route
     - +0.28
     - -1.18
     - -1.74
     - not judged
     - 226
     - not run
     - not recorded
     -
   * - 10
     - history channel 120 um, lane channel 110 um
     - global route
     - +0.27
     - -0.23
     - -0.27
     - not judged
     - 83
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 11
     - history channel 140 um
     - global route
     - +0.32
     - -0.25
     - -0.62
     - not judged
     - 41
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 12
     - gap beside the N2 row kept free
     - global route
     - +0.31
     - -0.17
     - -0.23
     - not judged
     - 132
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 13
     - placement density 0.55
     - global route
     - +0.28
     - -0.78
     - -2.95
     - not judged
     - 62
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 14
     - east history pair 40 um further out
     - global route
     - +0.28
     - -0.18
     - -0.70
     - not judged
     - 40
     - not run
     - not recorded
     - :doc:`05_corridor`
   * - 15
     - run 11's floorplan at TILE_COLUMNS = 20
     - global route
     - +0.36
     - -0.40
     - -0.77
     - not judged
     - 12
     - not run
     - 981,785
     - :doc:`15_twenty_columns`
   * - 16
     - clock trees, routing, fill and GDS; first full sign-off
     - sign-off
     -
     - +0.311
     - 0
     - +0.065
     - 22
     - 0
     - 1,042,141
     - :doc:`16_first_route`
   * - 17
     - run 16's flow on commit e49cddc and later, overflow gate 120
     - GDS
     -
     - +0.605 (flow)
     - 0
     - +0.031 (flow)
     - 85
     - not run
     - not recorded
     - :doc:`16_first_route`
   * - 18
     - full sign-off of run 17's layout after the bench fix, commit 8703b52
     - sign-off
     -
     - +0.473
     - 0
     - +0.0035
     - 85
     - 0
     - 1,052,123
     - :doc:`18_full_signoff`
   * - 19
     - stepping B, the timing ECO on run 17's layout, two rounds
     - sign-off
     -
     - +0.550
     - 0
     - +0.082 at 60 ps
     - not recorded
     - 0
     - 1,062,320
     - :doc:`19_stepping_b`
   * - 20
     - clock tree built and trimmed on Metal4 wire estimates, both corners' SRAM leads
     - routed
     -
     - +0.111 (flow)
     - 0
     - +0.042 (flow)
     - 61
     - 0 router violations
     - 1,039,432
     - :doc:`20_sram_lead`
   * - 21
     - tree built on the platform's estimate, trimmed on Metal4's, both leads; commit 3014a7a
     - routed
     -
     - +0.582
     - 0
     - +0.048
     - 63
     - 0 router violations
     - 1,043,106
     - :doc:`20_sram_lead`
   * - 22
     - stepping B's ECO on run 21's layout
     - routed
     -
     - +0.551
     - 0
     - +0.073 at 60 ps
     - not recorded
     - 0 router violations
     - 1,052,410
     - :doc:`20_sram_lead`
   * - 23
     - ``make signoff`` from a clean clone of commit c15b345, both steppings, feed points in A's full run
     - sign-off
     -
     - A +0.582, B +0.551
     - 0
     - A +0.048, B +0.073 at 60 ps
     - 63 (A)
     - 0, 0
     - A 1,043,106, B 1,052,573
     - :doc:`23_release`
   * - 24
     - ``signoff run --release`` of both configurations on run 23's build
     - sign-off
     -
     - A +0.582, B +0.551
     - 0
     - A +0.048, B +0.073 at 60 ps
     - 63 (A)
     - 0, 0
     - A 1,043,106, B 1,052,573
     - :doc:`23_release`
   * - 25
     - trace of ``vblank_zero`` on release 1.0 and on RTL 1.1 (``make trace-vblank``)
     - simulation
     -
     - not a layout run
     -
     -
     -
     -
     -
     - :doc:`25_vblank_trace`
   * - 26
     - release 1.1's functional ECO on stepping A 1.0, stepping B on it, sign-off without ``--record``
     - sign-off
     -
     - A +0.583, B +0.614
     - 0
     - A +0.056, B +0.074 at 60 ps
     - not recorded
     - 0, 0
     - A 1,046,161, B 1,054,776
     - :doc:`26_eco_11`
   * - 27
     - ``make signoff`` of release 1.1 from a clean clone of commit 0d54926
     - sign-off
     -
     - A +0.583, B +0.614
     - 0
     - A +0.056, B +0.074 at 60 ps
     - not recorded
     - 0, 0
     - A 1,046,161, B 1,054,776
     - :doc:`27_release_11`
   * - 28
     - ``signoff run --release`` of both release 1.1 configurations on run 27's build
     - sign-off
     -
     - A +0.583, B +0.614
     - 0
     - A +0.056, B +0.074 at 60 ps
     - not recorded
     - 0, 0
     - A 1,046,161, B 1,054,776
     - :doc:`27_release_11`
   * - 29
     - the kit's extra DRC rules on both release 1.1 GDS files, ``--only drc``
     - sign-off
     -
     -
     -
     -
     -
     - 0, 0 over 862 rules
     -
     - :doc:`27_release_11`
   * - 30
     - ``short_source`` on release 1.1's RTL with release 1.2's testbench and model
     - simulation
     -
     - not a layout run
     -
     -
     -
     -
     -
     - :doc:`30_short_source_11`
   * - 31
     - release 1.2's functional ECO on stepping A 1.1 (five attempts), stepping B on it, a sign-off trial without ``--record``
     - sign-off
     -
     - A +0.559 (trial)
     - 0
     - A +0.056 (trial)
     - not recorded
     - 0
     - A 1,047,440
     - :doc:`31_eco_12`
   * - 32
     - ``make signoff`` of release 1.2 from a clean clone of commit fb1410c
     - sign-off
     -
     - A +0.559, B +0.627
     - 0
     - A +0.056, B +0.073 at 60 ps
     - not recorded
     - 0, 0
     - A 1,047,440, B 1,056,160
     - :doc:`32_release_12`
   * - 33
     - ``signoff run --release`` of both release 1.2 configurations on run 32's build
     - sign-off
     -
     - A +0.559, B +0.627
     - 0
     - A +0.056, B +0.073 at 60 ps
     - not recorded
     - 0, 0
     - A 1,047,440, B 1,056,160
     - :doc:`32_release_12`
   * - 34
     - the kit's extra DRC rules on both release 1.2 GDS files, ``--only drc``
     - sign-off
     -
     -
     -
     -
     -
     - 0, 0 over 862 rules
     -
     - :doc:`32_release_12`
   * - 35
     - release 1.3's bench and model on release 1.2's RTL (pairing, early_close, vblank_zero, short_source)
     - simulation
     -
     - not a layout run
     -
     -
     -
     -
     -
     - :doc:`35_late_sweeps_12`
   * - 36
     - release 1.3's functional ECO on stepping A 1.2 (nine attempts), stepping B on it, slack trials with ``--only``
     - sign-off
     -
     - A +0.262, B +0.279 (``--only``)
     - 0
     - A +0.058, B +0.098 at 60 ps (``--only``)
     - not recorded
     - not run
     - not recorded
     - :doc:`36_eco_13`
   * - 37
     - ``make signoff`` of release 1.3 from a clean clone of commit 3cda4a4
     - sign-off
     -
     - A +0.262, B +0.279
     - 0
     - A +0.058, B +0.098 at 60 ps
     - not recorded
     - 0, 0
     - A 1,052,494, B 1,059,976
     - :doc:`37_release_13`
   * - 38
     - ``signoff run --release`` of both release 1.3 configurations on run 37's build at 1ed96dd
     - sign-off
     -
     - A +0.262, B +0.279
     - 0
     - A +0.058, B +0.098 at 60 ps
     - not recorded
     - 0, 0
     - A 1,052,494, B 1,059,976
     - :doc:`37_release_13`
   * - 39
     - the kit's extra DRC rules on both release 1.3 GDS files, ``--only drc``
     - sign-off
     -
     -
     -
     -
     -
     - 0, 0 over 862 rules
     -
     - :doc:`37_release_13`
   * - 40
     - releases 1.0 to 1.3 rebuilt from a fresh clone of 9d07551, after the main line's move; the five routed DEFs equal run 37's byte for byte
     - route (ECOs)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`40_rebuild_after_move`
   * - 41
     - sign-off's power check alone on stepping A 1.3 of run 40: 83.80 mW on the workload run, 76.30 mW on the duty run, broken down by unit and bank
     - sign-off (power)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`41_power_13`
   * - 42
     - stepping C's flow on release 1.3's RTL: channels 160 and 125 um, mouth blockages, route stop on real track overflow, ECO on sign-off's parasitics
     - route
     - +0.26
     - C2d +0.0226 (sign-off slack run)
     - 0
     - +0.0851 at 60 ps
     - 10 into the reserve, 0 over the tracks
     - not run
     - not kept
     - :doc:`42_flow_trials_c`
   * - 43
     - stepping C on RTL 2.0: the lower gain pair under an N row, pins in stepping A's order, a trial clean sign-off (43e)
     - sign-off
     - +0.32
     - +0.179
     - 0
     - +0.090 at 60 ps
     - 2 into the reserve, 0 over the tracks
     - 0
     - 1,051,191
     - :doc:`43_layout_c`
   * - 44
     - ``make signoff`` of release 2.0 from a fresh clone of 988623a: SIGNOFF PASS ``anteater_c``, 37.63 mW workload, 25.04 mW duty
     - sign-off
     - 
     - +0.179
     - 0
     - +0.090 at 60 ps
     - 2 into the reserve, 0 over the tracks
     - 0
     - 1,051,191
     - :doc:`44_release_20`
   * - 45
     - ``signoff run --release`` of ``anteater_c`` on run 44's build at feaf045: SIGNOFF PASS, 30 passed, record 17 of 17
     - sign-off
     -
     - +0.179
     - 0
     - +0.090 at 60 ps
     -
     - 0
     - 1,051,191
     - :doc:`44_release_20`
   * - 46
     - the kit's extra DRC rules on stepping C's GDS, ``--only drc``
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 0 over 862 rules
     - 
     - :doc:`44_release_20`
   * - 47
     - ``make signoff-1.3`` from a fresh clone of c2b2fc5: SIGNOFF PASS ``anteater_a13`` and ``anteater_b13``, five routed DEFs byte for byte
     - sign-off
     - 
     - A +0.262, B +0.279
     - 0
     - A +0.058, B +0.098 at 60 ps
     - 
     - 0, 0
     - A 1,052,494, B 1,059,976
     - :doc:`44_release_20`
   * - 48
     - induction proof of RTL 2.0 against RTL 1.3 (``make proof-13-20``): not closed, the step fails on the output-record banks' held write data and 15 outputs stay undecided
     - proof
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`48_proof_13_20`
   * - 49
     - release 2.1: 42 groups of spare cells fixed after global placement (five placement tries, the route stage's empty congestion report), then a trial sign-off that failed only ``record``
     - sign-off
     - +0.44 (flow)
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`49_spares_c21`
   * - 50
     - ``make signoff-2.0`` from a fresh clone of 1f9ec00: SIGNOFF PASS ``anteater_c``, routed DEF as run 44
     - sign-off
     - 
     - +0.179
     - 0
     - +0.090 at 60 ps
     - 2 into the reserve, 0 over the tracks
     - 0
     - 1,051,191
     - :doc:`50_release_21`
   * - 51
     - ``make signoff`` of release 2.1 from a fresh clone of d8b5e94: SIGNOFF PASS ``anteater_c21``, 38.18 mW workload, 25.61 mW duty
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`50_release_21`
   * - 52
     - ``signoff run --release`` of ``anteater_c21`` on run 51's build: SIGNOFF PASS, 31 passed, record 17 of 17
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`50_release_21`
   * - 53
     - the kit's extra DRC rules on release 2.1's GDS (``make extra-drc-c21``)
     - DRC
     - 
     - 
     - 
     - 
     - 
     - 0 over 862 rules
     - 
     - :doc:`50_release_21`
   * - 54
     - ``.ci/run`` from a fresh clone of d8b5e94 with an empty HOME: ci, 12 passed
     - placement
     - +0.44 (flow)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`50_release_21`
   * - 55
     - ``make signoff`` of release 2.1 again from a fresh clone of ad1152d (records, proof attempt, miter builder): SIGNOFF PASS ``anteater_c21``, routed DEF as run 51
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`50_release_21`
   * - 56
     - ``.ci/run`` from a fresh clone of aff18a8 with an empty HOME: ci, 12 passed
     - placement
     - +0.44 (flow)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`50_release_21`
   * - 57
     - hold buffers of releases 2.0 and 2.1 by endpoint group (``make hold-buffers-c``, ``make hold-buffers-c21``): 1,452 and 1,870, scan inputs +303, flop data inputs +197, SRAM inputs -99
     - routed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`57_hold_buffers_21`
   * - 58
     - release 2.2's ID value traced on release 2.1's routed database (``make id-trace-c22``): ``0x464C_4301``, two spare gates of ``u_reg_bridge`` group 6; change, proof before the route, route of 7 nets; trial sign-off 11 checks passed, frozen 7 of 7
     - routed
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - not run
     - 1,070,100
     - :doc:`58_id_change_22`
   * - 59
     - ``make signoff`` of release 2.2 from a fresh clone of fcfab82: SIGNOFF PASS ``anteater_c22``, routed DEF fe0e9a18...; own checks stopped when run 60 began
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`59_release_22`
   * - 60
     - ``make signoff`` of release 2.2 from a fresh clone of 853adcb: SIGNOFF PASS ``anteater_c22``, frozen 0 changes, 10 nets rerouted
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`59_release_22`
   * - 61
     - ``signoff run --release`` on run 60's build: SIGNOFF PASS ``anteater_c22``, 31 passed, record 17 of 17
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`59_release_22`
   * - 62
     - the kit's extra DRC rules on run 60's GDS (``make extra-drc-c22``): 0 markers over 862 rules
     - decks
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`59_release_22`
   * - 63
     - ``make signoff-2.1`` from a fresh clone of 853adcb: SIGNOFF PASS ``anteater_c21``, routed DEF as run 51
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`59_release_22`
   * - 64
     - ``.ci/run`` from a fresh clone of 853adcb with an empty HOME: ci, 15 passed (function checks on RTL 2.0, 1.3 and 2.2, reset runs, release 2.1's flow through placement)
     - placement
     - +0.44 (flow)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`59_release_22`
   * - 65
     - trial routes of RTL 2.2 in stepping D's floorplan at 6.734 ns, paths by unit and kind
     - route
     - +0.01
     - +0.377, +0.031 (flow)
     - 0
     - 
     - 2, 3
     - 0
     - 
     - :doc:`65_trial_route_d`
   * - 66
     - RTL changes for the trial's long paths, two rounds
     - route
     - +0.04
     - +0.097 best (flow)
     - 0
     - 
     - 14 to 16
     - 0
     - 
     - :doc:`66_rtl_timing_d`
   * - 67
     - stepping D's builds from RTL 3.0; the route stage's repair to +0.3 ns
     - sign-off parasitics (flow)
     - +0.01 to +0.09
     - +0.334 at the ECO's start (flow)
     - 0
     - not judged
     - 3 to 13
     - 0
     - 1,105,518
     - :doc:`67_builds_d`
   * - 68
     - ``make signoff-2.2`` from a fresh clone of 74e7ea9: SIGNOFF PASS ``anteater_c22``, DEF as run 60
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`69_release_30`
   * - 69
     - ``make signoff`` of release 3.0 from a fresh clone of 1a201d3: SIGNOFF PASS ``anteater_d`` at 6.734 ns, frozen 0 changes against 2.2
     - sign-off
     - 
     - +0.404
     - 0
     - +0.076 at 60 ps
     - 9
     - 0
     - 1,105,518
     - :doc:`69_release_30`
   * - 70
     - ``signoff run --release`` on run 69's build: SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17
     - sign-off
     - 
     - +0.404
     - 0
     - +0.076 at 60 ps
     - 9
     - 0
     - 1,105,518
     - :doc:`69_release_30`
   * - 71
     - the kit's extra DRC rules on run 69's GDS: 0 markers over 862 rules
     - decks
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`69_release_30`
   * - 72
     - trial metal revision to 0x464C_4401 on run 69's layout: one net routed, frozen 7 of 7
     - route
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`69_release_30`
   * - 73
     - ``.ci/run`` from a fresh clone of dbd3c76 with an empty HOME: ci, 17 passed, 0 failed, 1,089 s
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`69_release_30`
   * - 74
     - global route trials on release 3.1's tree stage: density caps at the gain macro's corner, routability target, Metal2 and Metal4 reserves, router rounds
     - global route
     - 
     - 
     - 
     - 
     - 1 to 23
     - not run
     - 
     - :doc:`74_route_trials_d`
   * - 75
     - ``make signoff`` of release 3.1 from a fresh clone of 0ca6152: 80 ps of extra hold margin into the SRAMs; SIGNOFF PASS ``anteater_d``, every own check
     - sign-off
     - 
     - +0.320
     - 0
     - +0.068 at 60 ps
     - 10
     - 0
     - 1,100,058
     - :doc:`75_release_31`
   * - 76
     - ``signoff run --release`` on run 75's build with the pending list empty: SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17
     - sign-off
     - 
     - +0.320
     - 0
     - +0.068 at 60 ps
     - 10
     - 0
     - 1,100,058
     - :doc:`75_release_31`
   * - 77
     - the kit's extra DRC rules on run 75's GDS: 0 markers over 862 rules
     - sign-off DRC
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`75_release_31`
   * - 78
     - ``make signoff-2.2`` from a fresh clone of 5f0c3ad: SIGNOFF PASS ``anteater_c22``, DEF as run 60
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`75_release_31`
   * - 79
     - ``.ci/run`` from a fresh clone of c38a1cb with an empty HOME: ci, 17 passed, 0 failed, 1,087 s
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`75_release_31`
   * - 80
     - trial layouts of release 3.2: the seven mends, the output stage's reset flops, the sweep's write-back, SRAM hold margin and Metal2 reserve; the last passes every check run on it
     - routed
     - 
     - +0.328 (flow, ECO start)
     - 0
     - +0.071 at 60 ps (flow)
     - 1
     - 0 (router)
     - 1,095,928
     - :doc:`80_trials_32`
   * - 81
     - ``make signoff`` of release 3.2 from a fresh clone of a758f08: SIGNOFF PASS ``anteater_d``, every own check
     - sign-off
     - 
     - +0.409
     - 0
     - +0.077 at 60 ps
     - 1
     - 0
     - 1,095,928
     - :doc:`81_release_32`
   * - 82
     - ``signoff run --release`` on run 81's build: SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17
     - sign-off
     - 
     - +0.409
     - 0
     - +0.077 at 60 ps
     - 1
     - 0
     - 1,095,928
     - :doc:`81_release_32`
   * - 83
     - the kit's extra DRC rules on run 81's GDS: 0 markers over 862 rules
     - sign-off DRC
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`81_release_32`
   * - 84
     - ``.ci/run`` from a fresh clone of 348dce9 with an empty HOME: ci, 18 passed, 0 failed, 749 s
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`81_release_32`
   * - 85
     - ``make signoff-2.2`` from a fresh clone of 6091007: SIGNOFF PASS ``anteater_c22``, DEF as run 60
     - sign-off
     - 
     - +0.447
     - 0
     - +0.087 at 60 ps
     - 0
     - 0
     - 1,070,100
     - :doc:`81_release_32`
   * - 86
     - trial layouts of release 3.3: the epochs, the per-frame settle, the thresholds kept in the pending copy, hold margins, the input stage's synchronizer, the kept bypass mux; the last passes every check run on it
     - routed
     - 
     - +0.214
     - 0
     - +0.070 at 60 ps
     - 4
     - 0 (router)
     - 1,102,402
     - :doc:`86_trials_33`
   * - 87
     - ``make signoff`` of 77fb7e0 from a fresh clone: SIGNOFF FAIL ``anteater_d``, a chained bench test wrote tables while enabled
     - sign-off
     - 
     - +0.138
     - 0
     - +0.058 at 60 ps
     - 2
     - 0
     - 1,100,541
     - :doc:`87_release_33`
   * - 88
     - ``make signoff`` of 43877c2 and of 49e5060 from fresh clones, stopped: the flash limit at the close, then the synchronizers' bypass in the crossings check
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`87_release_33`
   * - 89
     - ``make signoff`` of 0f0bdcc from a fresh clone: SIGNOFF PASS ``anteater_d``; the register bench's four-state run and the placed band failed
     - sign-off
     - 
     - +0.214
     - 0
     - +0.070 at 60 ps
     - 4
     - 0
     - 1,102,402
     - :doc:`87_release_33`
   * - 90
     - ``make signoff`` of release 3.3 from a fresh clone of 4296795: SIGNOFF PASS ``anteater_d``, every own check
     - sign-off
     - 
     - +0.214
     - 0
     - +0.070 at 60 ps
     - 4
     - 0
     - 1,102,402
     - :doc:`87_release_33`
   * - 91
     - the kit's extra DRC rules on run 89's GDS, the same as run 90's
     - sign-off DRC
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`87_release_33`
   * - 92
     - ``signoff run --release`` on run 90's build: SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17
     - sign-off
     - 
     - +0.214
     - 0
     - +0.070 at 60 ps
     - 4
     - 0
     - 1,102,402
     - :doc:`87_release_33`
   * - 93
     - ``.ci/run`` from a fresh clone of 51e424b with an empty HOME: ci, 19 passed, 0 failed, 939 s
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`87_release_33`
   * - 94
     - trial layout of release 3.4: the epochs stay run out when a step reaches the oldest epoch during a fresh sweep; passes every check run on it
     - routed
     - 
     - +0.095
     - 0
     - +0.057 at 60 ps
     - 3
     - 0 (router)
     - 1,101,805
     - :doc:`94_release_34`
   * - 95
     - ``make signoff`` of 1349fb6 from a fresh clone: SIGNOFF FAIL ``anteater_d``, antenna on an SRAM address net and a spare tie net read open by the extraction; every own check passed
     - sign-off
     - 
     - +0.095
     - 0
     - +0.057 at 60 ps
     - 3
     - 0
     - 1,101,805
     - :doc:`94_release_34`
   * - 96
     - the eco stage's net repairs on run 94's layout: the repair's margin on every net missed the net; a diode beside its SRAM pin and the tie net routed again pass sign-off's layout checks
     - routed
     - 
     - +0.095
     - 0
     - +0.057 at 60 ps
     - 3
     - 0
     - 1,101,811
     - :doc:`94_release_34`
   * - 97
     - ``make signoff`` of release 3.4 from a fresh clone of 16a9584: SIGNOFF PASS ``anteater_d``, every own check
     - sign-off
     - 
     - +0.095
     - 0
     - +0.057 at 60 ps
     - 3
     - 0
     - 1,101,811
     - :doc:`94_release_34`
   * - 98
     - the kit's extra DRC rules on run 96's GDS, the same geometry as run 97's
     - sign-off DRC
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`94_release_34`
   * - 99
     - ``signoff run --release`` on run 97's build: SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17
     - sign-off
     - 
     - +0.095
     - 0
     - +0.057 at 60 ps
     - 3
     - 0
     - 1,101,811
     - :doc:`94_release_34`
   * - 100
     - ``.ci/run`` from a fresh clone of 85d3ff0 with an empty HOME: ci, 20 passed, 0 failed, 983 s
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`94_release_34`
   * - 101
     - trial layout of RTL 3.5 in a copy of the working tree: release 3.4's net repairs not needed; sign-off's layout checks pass
     - sign-off checks
     - 
     - +0.219
     - 0
     - +0.063 at 60 ps
     - 2
     - 0
     - 1,094,526
     - :doc:`101_release_35`
   * - 102
     - ``make signoff`` of release 3.5 from a fresh clone of 99c51ed: SIGNOFF PASS ``anteater_d``, every own check
     - sign-off
     - 
     - +0.219
     - 0
     - +0.063 at 60 ps
     - 2
     - 0
     - 1,094,526
     - :doc:`101_release_35`
   * - 103
     - the kit's extra DRC rules on run 101's GDS, the same geometry as run 102's
     - sign-off DRC
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`101_release_35`
   * - 104
     - ``signoff run --release`` on run 102's build: SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17
     - sign-off
     - 
     - +0.219
     - 0
     - +0.063 at 60 ps
     - 2
     - 0
     - 1,094,526
     - :doc:`101_release_35`
   * - 105
     - ``.ci/run`` from a fresh clone of 1db0007 with an empty HOME: ci, 21 passed, 0 failed, 1,372 s
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`101_release_35`

Runs 6, 8, 12, 13 and 14 were reverted. Cell areas of runs 2 to 14 were not kept, because each run overwrote the last one's reports.

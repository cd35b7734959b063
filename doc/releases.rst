Releases
========

Anteater-FLA has had thirteen releases. Releases 1.0 to 1.3 share release 1.0's layout and come in two steppings: stepping A is the full flow, and stepping B is a timing ECO on stepping A's routed database for the long-life grade. Release 2.0 is stepping C, a new layout that serves both grades, release 2.1 is stepping C laid out again with spare cells, release 2.2 is release 2.1 changed in the metal layers alone, release 3.0 is stepping D, new base layers in stepping C's outline at 148.5 MHz, release 3.1 is stepping D laid out again inside its area budget, release 3.2 is stepping D with seven causes in its function mended, release 3.3 mends two more, releases 3.4 and 3.5 one more each, each release laid out again. Every release was signed off by the ``signoff`` command from a fresh clone of its commit, and only a run that ended with SIGNOFF PASS counts. Release 3.0 gave SIGNOFF PASS, but one of its own targets, the layout check's utilization, was missed. Releases 3.1 to 3.5 meet it and every other own check, but the plan's global route without overflow is not reached (2 gcells one track into the reserve in release 3.5) and stands in ``signoff/pending``, so stepping D is not signed off.

=======  =======  ======================================  ==================================  ==========
release  commit   layout                                  sign-off configurations             runs
=======  =======  ======================================  ==================================  ==========
3.5      99c51ed  stepping D again, 53.7%, RTL 3.5        ``anteater_d``, not signed off      101 to 105
3.4      16a9584  stepping D again, 53.9%, RTL 3.4        ``anteater_d``, not signed off      94 to 100
3.3      4296795  stepping D again, 54.0%, RTL 3.3        ``anteater_d``, not signed off      86 to 93
3.2      a758f08  stepping D again, 53.8%, RTL 3.2        ``anteater_d``, not signed off      80 to 85
3.1      0ca6152  stepping D again, 53.9%, RTL 3.0        ``anteater_d``, not signed off      74 to 79
3.0      1a201d3  stepping D at 148.5 MHz, RTL 3.0        ``anteater_d``, not signed off      65 to 73
2.2      853adcb  metal change of 2.1, RTL 2.2            ``anteater_c22``                    57 to 64
2.1      d8b5e94  stepping C with spare cells, RTL 2.0    ``anteater_c21``                    48 to 56
2.0      988623a  stepping C, full flow from RTL 2.0      ``anteater_c``                      44 to 47
1.3      3cda4a4  ECO of A 1.2, stepping B on A 1.3       ``anteater_a13``, ``anteater_b13``  37 to 39
1.2      fb1410c  ECO of both steppings of 1.1            ``anteater_a12``, ``anteater_b12``  32 to 34
1.1      0d54926  ECO of both steppings of 1.0            ``anteater_a11``, ``anteater_b11``  27 to 29
1.0      c15b345  stepping A, stepping B on A             ``anteater``, ``anteater_b``        23 and 24
=======  =======  ======================================  ==================================  ==========

What each release changes for the chip is in the integration notes, under the release's name.

Release 3.5
-----------

Release 3.5 is stepping D with one more cause in release 3.4's function mended (design review U4), laid out again in the same die, pins and grid. Its RTL is the main line with ``eco/release_3.5.patch``, which holds the changes of releases 3.0 and 3.2 to 3.4 and this one: while the epoch values are run out, the fresh hold is released only by a fresh sweep that starts with them no longer run out, and a step that brings the values round makes its frame fresh and sets the hold (specification, Gain controller and Frame pairing). The frames therefore stay fresh until a sweep that clears every word it reads has ended with no clear dropped and the next fresh sweep starts, and no frame that is not fresh reads a word of a value's earlier use. Release 3.4 released the hold at the fresh sweep's start, so the cause showed when that sweep dropped a clear, and when the 128-frame rule, which changes neither size nor enable, brought the value round after the hold was gone.

The tests ``dropped_clear`` and ``due_round`` in the top-level bench, one for each case, pass on RTL 3.5 in both simulators at 6.734 and 7.142 ns and fail on RTL 3.4 on their own checks (``make test-mends-35``); ``due_round`` also fails on the mend's first half alone, the release condition without the step's hold. The control unit bench (``tb/unit/tb_control.sv``, run by hand) follows the mended rule and gains a sequence in which the 128-frame rule brings the epoch to the base while a fresh sweep runs; it passes on RTL 3.5 in both simulators and fails on RTL 3.4. The ID stays ``0x464C_4400``, since release 3.4 was never signed off. The flow is release 3.4's without the eco stage's net repairs, which release 3.5's layout does not need (``flow/d/eco_nets.tcl`` stays, and runs at commit 16a9584).

A clean ``make signoff`` of commit 99c51ed (run 102) built releases 2.1 and 2.2 with their routed DEFs byte for byte, built stepping D with the trial's routed DEF byte for byte, gave SIGNOFF PASS on ``anteater_d`` and ran every own check, the bench at 7.142 ns among them, which the own checks of releases 3.2 to 3.4 listed but never ran (their make targets did nothing). The kit's extra DRC rules found no marker in the trial's GDS, of the same geometry (run 103), ``--release`` on run 102's build passed (run 104), and CI passed on the records' commit (run 105).

===  ===================================================  ==========================================================
run  command                                              verdict
===  ===================================================  ==========================================================
101  trial layout of release 3.5                          every layout check of sign-off run on it passes
102  ``make signoff``, fresh clone of 99c51ed             SIGNOFF PASS ``anteater_d``, 30 passed; every own check
103  ``make extra-drc-d`` on run 101's layout             0 markers over 862 rules
104  ``signoff run --release`` on run 102's build         SIGNOFF PASS, 31 passed, record 17 of 17
105  ``.ci/run``, fresh clone of 1db0007, empty HOME      ci: 21 passed, 0 failed, 1,372 s
===  ===================================================  ==========================================================

Open items of release 3.5:

- The route stage goes into detailed routing with 2 gcells one track into the router's reserve and none over its tracks, where the plan asked for none (``signoff/pending``). Detailed routing ends with no violation.
- Mutant survivors 8 (the core synchronizer's reset pin inverted on its test-mode path, which no functional run takes), 18, 21 and 30 change nothing at the ports as read in the RTL, and none was proved equivalent. No test shows the dirty region's rule for a look-ahead frame that opens before the fresh sweep of the frame before it starts. The control unit bench has no make target, so neither the own checks nor CI run it.
- Once the values run out, the frames stay fresh one frame longer than the words need: the first fresh sweep after a clean clearing sweep releases the hold, where that clean sweep's end would do. A step to the oldest epoch during a fresh sweep that clears every word already keeps the epochs run out for one more fresh sweep, as in release 3.4.
- By reasoning, not tested: while the values are run out, a source whose blanking stays under VBLANK_MIN can make every fresh sweep drop a clear, and the frames then stay fresh, counting no transition, until a fresh sweep ends clean (specification, Vertical blanking).
- The specification's sentence that an epoch value is never reused while a valid word may hold it is stricter than the block: once the values run out, a value is reused while words of its earlier use may still be valid, and the fresh hold and the sweeps that clear every word keep those words from use, not the value. The sentence stands as written.
- The eco stage starts at +0.149 ns, under design review T2's +0.32 ns. The worst setup path at sign-off is +0.219 ns, into the input meter's linearized value; the worst hold is +0.063 ns at the fast corner on ``fsi_data[87]``.
- The floorplan check's band before the tree ends at 54% for stepping D, its outline's budget, in place of stepping C's 52%; release 3.5 places at 52.1%.
- An AHB write whose data phase ends in the two clk_fab edges before ``rst_fab_n`` reaches the block completes, also a window write to a table, so a master that shares the reset must keep its data valid to the end.
- The model ages absent tiles at the swept frame's stamp, where the block uses the updater's stamp at the tile's read; they differ only for a sweep that runs after the next frame has begun, in a COUNT that the next update sets alike. The model sweeps at once, so it has no dirty region, no held copy, no dropped clear and no step while a sweep runs.
- RTL 3.5 is not proved equal to RTL 2.2, scan patterns for the new netlist were not made, and the block has no metal fill. Release 2.2's other open items stand.

Release 3.4
-----------

Release 3.4 is stepping D with one more cause in release 3.3's function mended (design review U3), laid out again in the same die, pins and grid. Its RTL is the main line with ``eco/release_3.4.patch``, which holds the changes of releases 3.0, 3.2 and 3.3 and this one: an epoch step that reaches the oldest epoch while a fresh sweep runs, or in the cycle it starts, keeps the epochs run out past that sweep's end, as a step to the sweep's own epoch does, so the next fresh sweep clears every word it reads (specification, Gain controller).

The test ``epoch_round`` in the top-level bench passes on RTL 3.4 in both simulators and fails on RTL 3.3 on its own check (``make test-mends-34``). The control unit bench (``tb/unit/tb_control.sv``, run by hand, since no make target runs it) gains a sequence in which four SOFs during a fresh sweep reach the oldest epoch but not the sweep's own, and it fails on RTL 3.3 there. The ID stays ``0x464C_4400``, since release 3.3 was never signed off. The flow is release 3.3's but for the eco stage, which now ends with ``flow/d/eco_nets.tcl``: a diode beside one SRAM address pin, whose net sign-off's antenna check read at 205 against 200 where the router read 191, and one spare tie net routed again, which sign-off's extraction read open where LVS joins it (run 95).

A clean ``make signoff`` of commit 16a9584 (run 97) built releases 2.1 and 2.2 with their routed DEFs byte for byte, built stepping D, gave SIGNOFF PASS on ``anteater_d`` and ran every own check. The kit's extra DRC rules found no marker in its GDS (run 98), ``--release`` on that build passed (run 99), and CI passed on the records' commit (run 100). Run 95, the clean build of commit 1349fb6, passed every own check and failed sign-off's antenna and parasitics checks, which the eco stage mends (run 96).

===  ===================================================  ==========================================================
run  command                                              verdict
===  ===================================================  ==========================================================
94   trial layout of release 3.4                          passes every check run on it
95   ``make signoff``, fresh clone of 1349fb6             SIGNOFF FAIL ``anteater_d``: antenna and parasitics;
                                                          every own check passed
96   the eco stage's trials on run 94's layout            a diode on the net and the tie net routed again pass
                                                          sign-off's antenna, parasitics, drc and lvs checks
97   ``make signoff``, fresh clone of 16a9584             SIGNOFF PASS ``anteater_d``, 30 passed; every own check
98   ``make extra-drc-d`` on run 96's layout              0 markers over 862 rules
99   ``signoff run --release`` on run 97's build          SIGNOFF PASS, 31 passed, record 17 of 17
100  ``.ci/run``, fresh clone of 85d3ff0, empty HOME      ci: 20 passed, 0 failed, 983 s
===  ===================================================  ==========================================================

Open items of release 3.4:

- The route stage goes into detailed routing with 3 gcells one track into the router's reserve and none over its tracks, where the plan asked for none (``signoff/pending``). Detailed routing ends with no violation.
- Mutant survivors 8 (the core synchronizer's reset pin inverted on its test-mode path, which no functional run takes), 18, 21 and 30 change nothing at the ports as read in the RTL, and none was proved equivalent. No test shows the dirty region's rule for a look-ahead frame that opens before the fresh sweep of the frame before it starts. The control unit bench has no make target, so neither the own checks nor CI run it.
- A step to the oldest epoch during a fresh sweep that clears every word already keeps the epochs run out for one more fresh sweep, where the words that sweep kept need it only when a step reached its own epoch, so those tiles begin their history again one fresh sweep later than they could.
- The specification's sentence that an epoch value is never reused while a valid word may hold it is stricter than the block: once the values run out, a value is reused while words of its earlier use may still be valid. Release 3.4 released the fresh hold at the start of a fresh sweep of the newest epoch even then, so after a clearing sweep that dropped a clear, or after the 128-frame rule brought the value round, a frame that was not fresh measured against such a word (mended in release 3.5, design review U4).
- The worst setup path is +0.095 ns at the slow corner, against release 3.3's +0.214 ns, from a capture register of the history's word B through the updater to COUNT, and the eco stage starts at +0.037 ns, under design review T2's +0.32 ns. The worst hold is +0.057 ns at the fast corner on ``fsi_data[74]``.
- The floorplan check's band before the tree ends at 54% for stepping D, its outline's budget, in place of stepping C's 52%; release 3.4 places at 52.1%.
- An AHB write whose data phase ends in the two clk_fab edges before ``rst_fab_n`` reaches the block completes, also a window write to a table, so a master that shares the reset must keep its data valid to the end.
- The model ages absent tiles at the swept frame's stamp, where the block uses the updater's stamp at the tile's read; they differ only for a sweep that runs after the next frame has begun, in a COUNT that the next update sets alike. The model sweeps at once, so it has no dirty region, no held copy, no dropped clear and no step while a sweep runs.
- RTL 3.4 is not proved equal to RTL 2.2, scan patterns for the new netlist were not made, and the block has no metal fill. Release 2.2's other open items stand.

Release 3.3
-----------

Release 3.3 is stepping D with two causes in release 3.2's function mended (design review U1 and U2), laid out again in the same die, pins and grid. Its RTL is the main line with ``eco/release_3.3.patch``, which holds the changes of releases 3.0 and 3.2 and these:

- every history word holds the epoch of the frame that wrote it, a change of size or enable starts a new epoch, a word of another epoch is never used, and a fresh sweep clears every older word over the largest grid used since the last clean fresh sweep (U1);
- every SOF reaches the updater and the predictor through a 15-stage line, so a frame of 8 to 14 beats is updated with its own stamp, fresh bit, epoch and thresholds whatever follows it, and the thresholds of an early SOF wait in the pending copy, whose next copy the register bridge holds for up to 7 cycles (U2);
- each reset synchronizer's test bypass is a kept mux cell, since one synthesis folded it into the logic behind it and sign-off's crossings check failed.

Each cause has tests in the top-level bench (``old_grid`` and ``old_grid_reset`` for U1, ``short_fresh`` for U2), which pass on RTL 3.3 in both simulators and fail on RTL 3.2 on their own checks (``make test-mends-33``). ``dirty_walk`` times a fresh sweep after the grid shrinks, and the control unit bench covers the epochs, the dirty region, the settle line and the held copies. The ID stays ``0x464C_4400``, since release 3.2 was never signed off. The flow mends hold to 20 ps over the uncertainty, and into the SRAMs to the uncertainty alone, and holds the input stage's reset synchronizer to the corridor's foot (run 86).

A clean ``make signoff`` of commit 4296795 (run 90) built releases 2.1 and 2.2 with their routed DEFs byte for byte, built stepping D (routed DEF d0495e17..., the same as run 86's last trial), gave SIGNOFF PASS on ``anteater_d`` and ran every own check. The kit's extra DRC rules found no marker in its GDS (run 91), ``--release`` on that build passed (run 92), and CI passed on the records' commit (run 93). Runs 87 to 89 were clean builds of earlier commits, and each found something that one of the changes above mends: a bench test that could not follow another, the closing frame's flash limit, the synchronizers' bypass, the register bench's open copy hold, and the floorplan check's band (Runs 87 to 93).

===  ===================================================  ==========================================================
run  command                                              verdict
===  ===================================================  ==========================================================
86   trial layouts of release 3.3                         thirteen trials; the last passes every check it ran
87   ``make signoff``, fresh clone of 77fb7e0             SIGNOFF FAIL ``anteater_d``: bench, gatesim, coverage and
                                                          mutants, since ``dirty_walk`` wrote tables after raster
88   ``make signoff``, fresh clones of 43877c2, 49e5060   stopped: the control unit bench found the flash limit, then
                                                          sign-off's crossings check the synchronizers' bypass
89   ``make signoff``, fresh clone of 0f0bdcc             SIGNOFF PASS, 30 passed; two own checks failed (the
                                                          register bench's four-state run, the placed band)
90   ``make signoff``, fresh clone of 4296795             SIGNOFF PASS ``anteater_d``, 30 passed; every own check
91   ``make extra-drc-d``'s check on run 89's GDS         0 markers over 862 rules
92   ``signoff run --release`` on run 90's build          SIGNOFF PASS, 31 passed, record 17 of 17
93   ``.ci/run``, fresh clone of 51e424b, empty HOME      ci: 19 passed, 0 failed, 939 s
===  ===================================================  ==========================================================

Open items of release 3.3:

- The route stage goes into detailed routing with 4 gcells one track into the router's reserve and none over its tracks, where the plan asked for none (``signoff/pending``). Detailed routing ends with no violation.
- Mutant survivors 8 (the core synchronizer's reset pin inverted on its test-mode path, which no functional run takes), 18, 21 and 30 change nothing at the ports as read in the RTL, and none was proved equivalent. No test shows the dirty region's rule for a look-ahead frame that opens before the fresh sweep of the frame before it starts, and the control unit bench reaches no case that tells the epochs' run-out rule from the one before it (commit 4ba8d91).
- The floorplan check's band before the tree ends at 54% for stepping D, its outline's budget, in place of stepping C's 52%; release 3.3 places at 52.2%.
- The worst setup path is +0.214 ns at the slow corner, against release 3.2's +0.409 ns, in the interpolator's reciprocal multiply.
- An AHB write whose data phase ends in the two clk_fab edges before ``rst_fab_n`` reaches the block completes, also a window write to a table, so a master that shares the reset must keep its data valid to the end.
- The model ages absent tiles at the swept frame's stamp, where the block uses the updater's stamp at the tile's read; they differ only for a sweep that runs after the next frame has begun, in a COUNT that the next update sets alike. The model sweeps at once, so it has no dirty region, no held copy and no dropped clear.
- RTL 3.3 is not proved equal to RTL 2.2, scan patterns for the new netlist were not made, and the block has no metal fill. Release 2.2's other open items stand.

Release 3.2
-----------

Release 3.2 is stepping D with its function mended at seven causes that driving release 3.1 through its ports found (design review R1 to R7), laid out again in the same die, pins and grid. Its RTL is the main line with ``eco/release_3.2.patch``, which holds release 3.0's changes and these:

- freshness holds after a change of size until an enabled fresh sweep has published (R1);
- seven stamps, COUNT to 7 and FLASH_LIMIT 1 to 7 with reset 7, so three flashes in a second pass at the reset values (R2);
- every reset acts at its clock's edges, with a synchronizer and eight third-flop copies for the pass-through's output stage (R3);
- the sweep ages the tiles it visits and clears history that fresh frames did not replace, and 128 enabled closes with no sweep make the next frames fresh (R4);
- no sweep writes the half that a reusing delayed frame reads (R5);
- each frame's parameters and area follow its own SOF, also for frames shorter than the drain (R6);
- the interpolator's assertion allows the legal miss after a short line (R7).

Each cause has a test in the top-level bench (``fresh_early``, ``three_flashes``, ``reset_phase``, ``stamp_wrap``, ``reused_half``, ``drain_frame``, ``short_restart``), which passes on RTL 3.2 in both simulators and fails on RTL 3.0 on its own check (``make test-mends-32``). The ID stays ``0x464C_4400``, since releases 3.0 and 3.1 were never signed off. The flow keeps 0.25 of Metal2 in the global route's reserve in place of 0.4 and mends hold into the SRAMs to 40 ps over the uncertainty in place of 80 (run 80).

A clean ``make signoff`` of commit a758f08 (run 81) built releases 2.1 and 2.2 with their routed DEFs byte for byte, built stepping D (routed DEF 3767df09..., the same as run 80's last trial), gave SIGNOFF PASS on ``anteater_d`` and ran every own check. ``--release`` on that build passed (run 82), the kit's extra DRC rules found no marker in its GDS (run 83), and CI passed on the records' commit (run 84). ``make signoff-2.2`` from a fresh clone of the records' commit signed release 2.2 off again with its routed DEF byte for byte (run 85).

===  ===================================================  ==========================================================
run  command                                              verdict
===  ===================================================  ==========================================================
80   trial layouts of release 3.2                         eight trials; the last passes every check it ran
81   ``make signoff``, fresh clone of a758f08             SIGNOFF PASS ``anteater_d``, 30 passed; every own check
82   ``signoff run --release`` on run 81's build          SIGNOFF PASS, 31 passed, record 17 of 17
83   ``make extra-drc-d``'s check on run 81's GDS         0 markers over 862 rules
84   ``.ci/run``, fresh clone of 348dce9, empty HOME      ci: 18 passed, 0 failed, 749 s
85   ``make signoff-2.2``, fresh clone of 6091007         SIGNOFF PASS ``anteater_c22``, 30 passed, DEF as run 60
===  ===================================================  ==========================================================

Open items of release 3.2:

- The route stage goes into detailed routing with 1 gcell one track into the router's reserve and none over its tracks, where the plan asked for none (``signoff/pending``). Detailed routing ends with no violation.
- Two mutants of the draw survive because no port can tell them from the design: the input stage's ctrl flops without their reset (the output stage, released an edge later, never passes their reset value on) and the sweep's write-back mask and data set on a history read. They were not proved equivalent. Sign-off's twelve bench runs never make the sweep write back, so three lines and two branches of the history banks' arbitration are covered only by the project's own tests (``stamp_wrap``, the control unit bench).
- An AHB write whose data phase ends in the two clk_fab edges before ``rst_fab_n`` reaches the block completes, also a window write to a table, so a master that shares the reset must keep its data valid to the end.
- The model ages absent tiles at the swept frame's stamp, where the block uses the updater's stamp at the tile's read; they differ only for a sweep that runs after the next frame has begun, in a COUNT that the next update sets alike.
- RTL 3.2 is not proved equal to RTL 2.2, scan patterns for the new netlist were not made, and the block has no metal fill. Release 2.2's other open items stand.

Release 3.1
-----------

Release 3.1 is stepping D laid out again from release 3.0's sources. The one change is in ``flow/d/settings.tcl``: hold into the SRAMs is mended to 80 ps over the hold uncertainty, in place of 100 ps. The SRAMs' input nets had carried 1,179 of release 3.0's 2,622 hold buffers; release 3.1 has 2,037 in all, 527 of them there, and reads 53.9% in the layout check, inside its 52 plus or minus 2 points (Stepping D layout, Area). Its RTL, ID (``0x464C_4400``), constraints, outline, pins and grid are release 3.0's, so the chip keeps what it kept from release 2.2 and takes the layout again (integration notes, Release 3.1).

A clean ``make signoff`` of commit 0ca6152 (run 75) built releases 2.1 and 2.2 with their routed DEFs, built stepping D, gave SIGNOFF PASS on ``anteater_d`` at 6.734 ns with its frozen check holding release 2.2's pins, pin order, outline and grid, and ran every own check, each of which passed while its failing case failed. ``--release`` on that build with the pending list empty passed (run 76), the kit's extra DRC rules found no marker in its GDS (run 77), and ``make signoff-2.2`` from a fresh clone rebuilt release 2.2's routed DEF byte for byte and signed it off again, with the mended transition check (run 78). Run 74 tried three more ways to reach a global route without overflow, and none did, so that item of the plan stands in ``signoff/pending`` and stepping D is not signed off.

===  ===================================================  ==========================================================
run  command                                              verdict
===  ===================================================  ==========================================================
74   global route trials on release 3.1's tree stage      1 to 23 gcells over; zero overflow not reached
75   ``make signoff``, fresh clone of 0ca6152             SIGNOFF PASS ``anteater_d``, 30 passed; every own check
76   ``signoff run --release`` on run 75's build          SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17
77   ``make extra-drc-d`` on run 75's GDS                 0 markers over 862 rules
78   ``make signoff-2.2``, fresh clone of 5f0c3ad         SIGNOFF PASS ``anteater_c22``, 30 passed, DEF as run 60
79   ``.ci/run``, fresh clone of c38a1cb, empty HOME      ci: 17 passed, 0 failed, 1,087 s
===  ===================================================  ==========================================================

Open items of release 3.1:

- The route stage goes into detailed routing with up to 20 gcells one track into the router's reserve (10 in release 3.1) and none over its tracks, where the plan asked for none. The passage between the lower gain macros and the corner of the lower-west gain macro by the corridor are at capacity in the router's model of the kept floorplan (runs 65 and 74). Detailed routing ends with no violation.
- The RTL changes alone reached +0.097 ns on the trial route, short of +0.32 ns, and the route stage's repair to +0.3 ns makes up the rest: release 3.1 starts its ECO at +0.242 ns on sign-off-like parasitics, under the +0.32 ns asked of the trial route, and signs off at +0.320 ns.
- RTL 3.0 is not proved equal to RTL 2.2 (release 3.0's open items), scan patterns for the new netlist were not made, and the block has no metal fill. Release 2.2's other open items stand.

Release 3.0
-----------

Release 3.0 is stepping D: new base layers in stepping C's die, outline, pins and grid, with clk_core at 148.5 MHz (6.734 ns) and the same die for the 140 MHz grade. Its RTL is the main line with ``eco/release_3.0.patch``: release 2.2's function with the ID ``0x464C_4400``, whose metal revision field comes from tie cells, and five changes for the long paths at 6.734 ns (run 66). It adds spare groups with flops on clk_fab by the register block and on clk_fs at each pass-through stage (specification, Spare cells of stepping D). Run 65 laid release 2.2's RTL out in stepping D's floorplan first, and its paths by kind are the reason for each RTL change. Stepping D layout gives the flow.

A clean ``make signoff`` of commit 1a201d3 (run 69) built releases 2.1 and 2.2 with their routed DEFs, built stepping D, gave SIGNOFF PASS on ``anteater_d`` at 6.734 ns with its frozen check holding release 2.2's pins, pin order, outline and grid, and ran every own check. Two failed: the layout check on utilization (54.1%, pending), and the transition check's failing case, which showed that the check read the wrong pin and was mended in 8578abf. ``--release`` on that build passed (run 70), the kit's extra DRC rules found no marker in its GDS (run 71), and ``make signoff-2.2`` from a fresh clone rebuilt release 2.2's routed DEF byte for byte and signed it off again (run 68).

===  ===================================================  ==========================================================
run  command                                              verdict
===  ===================================================  ==========================================================
65   trial routes of RTL 2.2 in stepping D's floorplan    paths by unit and kind; +0.377 and +0.031 ns routed
66   RTL changes, trial routes                            best +0.097 ns routed, +0.32 ns not reached
67   stepping D's builds                                  release layout: ECO start +0.334 ns, 54.1%
68   ``make signoff-2.2``, fresh clone of 74e7ea9         SIGNOFF PASS ``anteater_c22``, 30 passed, DEF as run 60
69   ``make signoff``, fresh clone of 1a201d3             SIGNOFF PASS ``anteater_d``, 30 passed; own checks but
                                                          two passed
70   ``signoff run --release`` on run 69's build          SIGNOFF PASS ``anteater_d``, 31 passed, record 17 of 17
71   ``make extra-drc-d`` on run 69's GDS                 0 markers over 862 rules
72   trial metal revision to ``0x464C_4401``              one load moved, one net routed, frozen 7 of 7
73   ``.ci/run``, fresh clone of dbd3c76                  ci: 17 passed, 0 failed, 1,089 s
===  ===================================================  ==========================================================

Open items of release 3.0:

- The layout check reads 54.1% utilization, 0.1 point (1,942 um2) over its 54%, and ``make layout-targets-d`` fails on it, so release 3.0 is not signed off. The outline was not derived again, since a new one moves the pins that the chip has taken. Release 3.1 mends it with 80 ps of extra hold margin into the SRAMs in place of 100 (53.9%). Release 3.0 rebuilds from its own commit; the main line builds release 3.1.
- The route stage goes into detailed routing with up to 20 gcells over by a track (9 in release 3.0), where the plan asked for none.
- The RTL changes alone reached +0.097 ns on the trial route, short of +0.32 ns. Release 3.0 starts its ECO at +0.334 ns only with the route stage's repair to +0.3 ns.
- RTL 3.0 is not proved equal to RTL 2.2: the first round's changes were checked for about four cycles, the meters' stage changes the cycles, and the interpolator's select flops had no formal check. The locked bench at 6.734 and 7.142 ns is the check of record.
- The transition check's mend ran again on run 69's build, not in a new clean run. Stepping C's final stage, which stepping D also runs, prints its worst transition from the pin of least slack in the same way; it is a report line, and ``flow/c`` stays as releases 2.0 to 2.2 read it.
- The spare check's room report gave the same 14,175 um2 of cells for the corridor's foot and head, since it counted the filler cells; 1fa4be5 leaves them out (run 75's record).
- Scan patterns for the new netlist were not made, and the block has no metal fill. Release 2.2's other open items stand.

Release 2.2
-----------

Release 2.2 is stepping C's first metal revision: release 2.1's routed database changed in the metal and via layers alone, with two spare gates of ``u_reg_bridge`` group 6, so that the ID register reads ``0x464C_4301`` (stepping C, metal revision 1) and has fields (interface, ID register). Its RTL, model and benches are the main line with ``eco/release_2.2.patch`` applied, and nothing else in the function changes. Run 58 traced the read path and chose the value, and run 57 broke release 2.1's hold buffers down by endpoint group.

A clean ``make signoff`` of commit 853adcb (run 60) built release 2.1 with run 51's routed DEF, made the change, gave SIGNOFF PASS on ``anteater_c22`` and ran every own check. Its frozen check found 0 changes to the base layers, clock tree, pins, pin order, outline and grid against release 2.1, with 10 nets rerouted. ``--release`` on that build passed (run 61), the kit's extra DRC rules found no marker in its GDS (run 62), and ``make signoff-2.1`` from a fresh clone rebuilt release 2.1's routed DEF byte for byte and signed it off again (run 63). Run 59, a clean ``make signoff`` of fcfab82, gave SIGNOFF PASS with the same routed DEF before the route step dropped two of the router's own options.

===  ===================================================  ==========================================================
run  command                                              verdict
===  ===================================================  ==========================================================
58   ``make id-trace-c22 gds-c22``, trial sign-off        ``0x464C_4301`` chosen, 11 checks passed, frozen 7 of 7
59   ``make signoff``, fresh clone of fcfab82             SIGNOFF PASS ``anteater_c22``, 30 passed; own checks
                                                          stopped when run 60 began
60   ``make signoff``, fresh clone of 853adcb             SIGNOFF PASS ``anteater_c22``, 30 passed, every own check
61   ``signoff run --release`` on run 60's build          SIGNOFF PASS ``anteater_c22``, 31 passed, record 17 of 17
62   ``make extra-drc-c22`` on run 60's GDS               0 markers over 862 rules
63   ``make signoff-2.1``, fresh clone of 853adcb         SIGNOFF PASS ``anteater_c21``, 30 passed, DEF as run 51
64   ``.ci/run``, fresh clone of 853adcb                  ci: 15 passed, 0 failed, 1,385 s
===  ===================================================  ==========================================================

Open items of release 2.2:

- The register block and the pass-through hold no spare group, and every spare flop is on clk_core, so a change there that needs a flop needs base layers. The next base-layer revision should add groups with spare flops on clk_fab and clk_fs (specification, Spare cells).
- ``u_reg_bridge`` group 6 keeps 22 gates beside the read multiplexer, and the frame controller's groups are untouched.
- Release 2.1's open items stand, except that a metal change has now been made on its database.

Release 2.1
-----------

Release 2.1 is stepping C laid out again with 42 groups of spare cells, so that a later fix can be made in the metal and via layers alone (specification, Spare cells). Its RTL, testbench and model are release 2.0's, and its die, pins, grid and feed points too (Stepping C layout, Release 2.1). A clean ``make signoff`` of commit d8b5e94 (run 51) built it, gave SIGNOFF PASS on ``anteater_c21`` and ran every own check, ``--release`` on that build passed with the record 17 of 17 (run 52), and the kit's extra DRC rules found no marker (run 53). ``make signoff-2.0`` from a fresh clone rebuilt release 2.0's routed DEF byte for byte and signed it off again (run 50). The records that follow d8b5e94 add documents, the sign-off record row and the proof attempt of run 48, and change no flow input; run 55 signed off the commit that holds them again, with the same routed DEF. The figures beside release 2.0's are in the record of runs 50 to 54.

===  ===================================================  ==========================================================
run  command                                              verdict
===  ===================================================  ==========================================================
50   ``make signoff-2.0``, fresh clone of 1f9ec00         SIGNOFF PASS ``anteater_c``, 29 passed, DEF as run 44
51   ``make signoff``, fresh clone of d8b5e94             SIGNOFF PASS ``anteater_c21``, 30 passed, every own check
52   ``signoff run --release`` on run 51's build          SIGNOFF PASS ``anteater_c21``, 31 passed, record 17 of 17
53   ``make extra-drc-c21``                               0 markers over 862 rules
54   ``.ci/run``, fresh clone of d8b5e94                  ci: 12 passed, 0 failed, 632 s
55   ``make signoff``, fresh clone of ad1152d             SIGNOFF PASS ``anteater_c21``, 30 passed, same routed DEF
56   ``.ci/run``, fresh clone of aff18a8                  ci: 12 passed, 0 failed, 626 s
===  ===================================================  ==========================================================

Open items of release 2.1:

- RTL 2.0 is shown equal to RTL 1.3 only for 4 cycles from a common start. The induction proof (``make proof-13-20``, run 48) is not closed, and its failing case times out rather than failing on the bad copy.
- No metal change has been tried on release 2.1's database. Thirteen of the 48 spare flops share a leaf that another unit owns.
- Release 2.0's other open items stand (Release 2.0, Open items).

Release 2.0
-----------

Release 2.0 is stepping C, a new full-mask revision with release 1.3's function (Stepping C layout). Clock gates in the RTL now clock 9,008 of the 9,892 flops (specification, Clock gating), which takes the power on the workload run from 83.8 to 37.6 mW. One layout meets stepping B's figures (60 ps of hold uncertainty, 0.9 ns of transition and the 0.85 ns target), so it serves the base grade and the long-life grade.

Release 2.0 is commit 988623a. A clean ``make signoff`` of it (run 44: fresh clone, empty build folder, thread counts pinned) built stepping C, gave SIGNOFF PASS on ``anteater_c`` and ran every own check. ``signoff run --release`` on the same build gave SIGNOFF PASS with 30 checks passed and the record 17 of 17 (run 45), and the kit's extra DRC rules found no marker (run 46). ``make handoff-c`` built the hand-off folder from run 44's sign-off run (``runs/handoff/anteater_c_manifest.txt``). ``signoff/pending`` is empty. Release 2.0 is signed off, with one item open: RTL 2.0 is not proved equal to RTL 1.3 (Open items below).

===  ============================================  ==================================================================
run  command                                       verdict
===  ============================================  ==================================================================
44   ``make signoff``, fresh clone of 988623a      SIGNOFF PASS ``anteater_c``, 29 passed, every own check passed
45   ``signoff run --release`` on run 44's build   SIGNOFF PASS ``anteater_c``, 30 passed, record 17 of 17
46   the kit's extra DRC rules, ``--only drc``     0 markers over 862 rules
47   ``make signoff-1.3``, fresh clone of c2b2fc5  SIGNOFF PASS ``anteater_a13`` and ``anteater_b13``, 30 passed each
===  ============================================  ==================================================================

Figures
~~~~~~~

Release 2.0's figures against the requirements, beside release 1.3's:

=====================================  ======================  =============================================  =============================================  ================================
target                                 required                measured, release 2.0 (stepping C)             measured, release 1.3 (A / B)                  source
=====================================  ======================  =============================================  =============================================  ================================
clk_core setup, 0.2 ns uncertainty     met at 7.142 ns         +0.179 ns (func, slow)                         A +0.262, B +0.279 ns                          runs 44, 37
setup at typical and fast corners      met                     +2.138 / +2.572 ns                             +2.012 / +2.540 ns (A)                         runs 44, 37
shift mode setup, slow                 met                     +3.084 ns                                      A +2.912, B +2.901 ns                          runs 44, 37
hold at 60 ps, every corner            met                     +0.299 / +0.168 / +0.090 ns (slow/typ/fast)    B +0.098 ns fast (A at 40 ps: +0.058)          runs 44, 37
output ports, setup / hold, slow       met                     +1.792 / +0.407 ns                             B +1.926 / +0.391 ns                           runs 44, 37
max transition                         0.9 ns                  0.692 ns, 0 pins over                          A 1.176 (limit 1.2), B 0.771 ns                runs 44, 37
transition target                      0.85 ns                 0.692 ns on sign-off's parasitics              B 0.7705 ns                                    ``make transition-c``, run 44
hold buffers                           under 10% of area       1,452 (1.09%)                                  A 577 (0.50%), B 1,445 (1.09%)                 ``make layout-targets-c``
SRAM clock lead, slow / fast           0.90 / 0.42 ns          1.079 / 0.459 ns                               B 1.087 / 0.477 ns                             ``make layout-targets-c``
free sinks on ungated leaves           16 / 8 / 4 / 8          148 / 146 / 20 / 35                            none kept                                      ``make free-sinks-c``
(frame ctrl / controller /
predictor / register side)
clock gate enables                     every one met           worst setup +1.480 ns, hold +0.256 ns                                                         ``make gate-enables-c``
power, ``workload`` run, typical       at most 70 mW           37.63 mW                                       83.80 mW                                       runs 44, 41
power, ``duty`` run, typical           reported                25.04 mW                                       76.30 mW                                       runs 44, 41
logic cells of the RTL's synthesis     about 31,000            39,842 (41,353 with buffers and ties)          41,902                                         runs 44, 37
registers / clock gates                                        9,892 / 173                                    9,876 / 46                                     run 44
outline, die area                      1.3:1, 3.6 mm2          1.298, 2144.16 x 1655.64 um, 3,549,957 um2     1.300, 3,571,603 um2                           run 44
pins                                   stepping A's edges and  every signal pin in stepping A's order                                                        ``make pin-order-c``
                                       order
utilization                            52%                     52.5%                                          A 52.2%, B 52.4%                               run 44
routing layers                         Metal1 to Metal5        0 router violations                            0                                              run 44
static IR drop, chip feed points       3% per rail             0.094% / 0.131% (VDD / VSS)                    B 0.092% / 0.111%                              run 44
DRC and LVS                            clean                   0 markers over 590 rules, LVS clean            clean                                          run 44
kit's extra DRC rules                  clean                   0 markers over 862 rules                       0 markers over 862 rules                       run 46, run 39
netlist against RTL                    proved equal            placed and routed netlists, RTL 2.0            A and B against RTL 1.3                        runs 44, 37
RTL 2.0 against RTL 1.3                equal where they pair   bounded: no difference in 4 cycles                                                            ``make equivalence-13-20``
scan shift, ten chains                 every chain shifts      10 of 10, 9,892 flops                          10 of 10                                       ``make scan-shift-c``
control outputs after reset, 4-state   never unknown           none unknown, RTL 2.0 and its netlist          the same on 1.3                                ``make xreset xreset-netlist-c``
bench, both simulators                 every run passes        15 of 15 on RTL 2.0 and on both netlists       15 of 15 on RTL 1.3                            ``make bench``, run 44
coverage                               90% lines, branches     99.6% lines, 98.2% branches                    99.7% / 98.8%                                  run 44
mutants                                85% all, 70% control    93.3% all, 90% control, survivors 18, 27,      96.7% / 95%                                    run 44
                                                               95 and 96
throughput                             2 pixels a cycle        2.000                                          2.000                                          bench ``workload``
delayed-in to corrected-out latency    7 cycles at most        6, asserted on every beat                      6                                              every bench run
=====================================  ======================  =============================================  =============================================  ================================

Setup is taken at the slow corner (1.08 V, 125 C), hold at every corner with 60 ps of uncertainty, both with extracted parasitics and 5% OCV. Release 2.0's figures come from run 44, a clean ``make signoff``, release 1.3's from run 37, and its power from run 41. The run records give release 1.3's power by unit and bank with the reason for the gates (run 41), the runs that set the floorplan and the tree (runs 42 and 43), and the release runs with the power by group and unit beside release 1.3's (runs 44 to 47).

The two power runs are the bench's own. The ``workload`` run is a 320 x 68 raster with a beat in every cycle of each line, and beats in 63% of the run's clk_core cycles, blanking and set-up included. The ``duty`` run is a 128 x 32 raster with 56% idle cycles inside the lines, as 1080p60 fills 44% of the cycles, and beats in 21% of the run's cycles. Sign-off's power check takes the workload run, and ``make power-duty-c`` runs it on the duty run.

The locked bench (release 1.3's testbench and model) passes on RTL 2.0 in both simulators (``make bench``), on the synthesized and routed netlists in Verilator (sign-off's gatesim check), and on both netlists in the project's simulator (``make bench-netlist-c``).

Stepping C's commands are listed in Stepping C layout, Commands.

Open items
~~~~~~~~~~

- RTL 2.0 is not proved equal to RTL 1.3. The equivalence checker compares every output and SRAM pin in every cycle, and the banks that now hold between beats differ there. A bounded check of a miter that compares ``cv_tdata`` only under ``cv_tvalid`` and SRAM pins only under their enables finds no difference within 4 cycles of a common start (``make equivalence-13-20``, specification, Proof against release 1.3); deeper runs did not end in time. It came after run 44, which did not run it; it joined the own checks of make signoff after release 2.0. The function rests on the locked bench, on RTL 2.0 and both netlists in both simulators, and on the netlists' proofs against RTL 2.0.
- In release 2.0 ``cv_tdata`` holds the last corrected beat while ``cv_tvalid`` is low, where release 1.3 showed the delayed input of six edges before (interface, Video ports). A sink that reads it only with ``cv_tvalid`` sees no difference.
- Mutants of release 2.0: survivor 27 changes only a gate's enable, and 18 only a reset value that no output shows. Survivors 95 and 96 change the function, and the specification names the case that would catch each; the bench is locked, so neither case runs. Release 1.3's survivors 16 and 94 stand for release 1.3.
- The share of cycles in which the smallest gated banks (the 256-word wrappers' address registers) are closed is estimated from the access pattern, not measured.
- The route stage's global route leaves two gcells one track into the layer adjustment's reserve and none over its tracks (run 43). The router routes them with no violation.
- The free-sinks check's condition on the leaves' arrival has no failing case of its own; its case tests the count.
- A frame store whose delay grows by a frame (a repeated frame, with the order kept after it) makes every later delayed frame count one until a delayed SOF finds no unpaired look-ahead frame. The block cannot tell it from frames that really lack their own gains (specification, Late sweeps).
- A look-ahead frame that opens and ends on one beat while it closes a frame early, with a waiting delayed frame and a delayed SOF in that cycle, would decide two frames in one cycle; the RTL counts one and the model two. ACTIVE_WIDTH does not matter: the case needs ACTIVE_HEIGHT of 1, which is legal, and a source shorter than the programmed height, which is a configuration error (specification, Open cases). No run drives it.
- The model and the RTL judge the sweep beside a delayed frame that has passed the pending frame's height one cycle apart. They differ only when a look-ahead SOF falls in that cycle, which VBLANK_MIN rules out, and no run drives it.
- In the disabled frame's window the bench accepts either outcome that the data shows (own token, older token or reused half), since the model has no cycles.
- The four-state reset runs check only the outputs over 600 clk_core cycles, on the RTL and the synthesized netlist, not on the routed netlist. The scan shift run is at zero delay and checks connectivity and order only.
- The cell count is 28% above the estimate of 31,000 (39,842 logic cells), and the locked ``cells`` of 62,000 is twice the requirements' figure.
- The block carries no metal fill, and density was not checked. The chip fills and checks it (integration notes).
- The hand-off timing reports of releases 1.0 to 1.3 read about 0.10 ns less setup and 0.13 ns less hold slack at the output ports than sign-off, and the SRAM views' capacitance limit reads as zero there (integration notes).
- The RTL equivalence run of sign-off rests 614 of 32,809 compare points on random cycles (run 44).

Release 1.3
-----------

Release 1.3 is commit 3cda4a4, a functional ECO of stepping A on release 1.2's routed database, with stepping B's timing ECO run again on it and held to the 0.85 ns transition target (integration notes, Release 1.3). Its figures stand beside release 2.0's in the table above, and each stepping's figures are in the integration notes. Run 41 gives its power by group, unit and register bank on the workload and duty runs.

===  ============================================  ==================================================================
run  command                                       verdict
===  ============================================  ==================================================================
37   ``make signoff``, fresh clone of 3cda4a4      SIGNOFF PASS ``anteater_a13`` and ``anteater_b13``, 30 passed each
38   ``signoff run --release`` on run 37's build   SIGNOFF PASS on both, 31 passed each, record 17 of 17
39   the kit's extra DRC rules, ``--only drc``     0 markers over 862 rules on each
===  ============================================  ==================================================================

Run 47 ran ``make signoff-1.3`` again from a fresh clone of c2b2fc5, after stepping C had joined the checkout. It gave SIGNOFF PASS on ``anteater_a13`` and ``anteater_b13`` with release 1.3's routed DEFs byte for byte.

=================================  ===========================================================================
command                            what it does
=================================  ===========================================================================
``make signoff-1.3``               release 1.3: release 1.0's stepping A, the ECOs of 1.1, 1.2 and 1.3,
                                   stepping B on A 1.3, both sign-off runs and every own check
``make release-13``                release 1.3's RTL, testbench and model, the copy in build/release_1.3
``make eco-a13 eco-b13``           release 1.3's stepping A ECO and stepping B on it
``make bench-13``                  every bench run on RTL 1.3 in both simulators
``make own-checks-a13``            release 1.3's own checks of stepping A, the proofs, the bench, the mutants
                                   and the four-state runs
``make own-checks-b13``            release 1.3's own checks of stepping B, with the transition target and its
                                   failing case
``make handoff-a13 handoff-b13``   release 1.3's hand-off folders, after ``make signoff-1.3``
``make pairing-mutants-13``        hand-made mutants of release 1.3's frame controller through the bench
``make netlist-changes-13``        cells and nets that differ between stepping A's netlists at 1.2 and 1.3
``make transition-b13``            stepping B's worst transition on sign-off's slow parasitics against 0.85 ns
=================================  ===========================================================================

Release 1.2
-----------

Release 1.2 is commit fb1410c, a functional ECO of both steppings on release 1.1's routed databases that gives a source shorter than ACTIVE_HEIGHT a defined outcome (integration notes, Release 1.2).

===  ============================================  ==================================================================
run  command                                       verdict
===  ============================================  ==================================================================
32   ``make signoff``, fresh clone of fb1410c      SIGNOFF PASS ``anteater_a12`` and ``anteater_b12``, 30 passed each
33   ``signoff run --release`` on run 32's build   SIGNOFF PASS on both, 31 passed each, record 17 of 17
34   the kit's extra DRC rules, ``--only drc``     0 markers over 862 rules on each
===  ============================================  ==================================================================

=================================  ===========================================================================
command                            what it does
=================================  ===========================================================================
``make signoff-1.2``               release 1.2's sign-off of both steppings and its own checks
``make release-12``                release 1.2's RTL, testbench and model, the copy in build/release_1.2
``make eco-a12 eco-b12``           release 1.2's stepping A ECO and stepping B on it
``make bench-12``                  every bench run on RTL 1.2 in both simulators
``make own-checks-a12``            release 1.2's own checks of stepping A, the proofs, the bench, the mutants
                                   and the four-state runs
``make own-checks-b12``            release 1.2's own checks of stepping B
``make handoff-a12 handoff-b12``   release 1.2's hand-off folders, after ``make signoff-1.2``
``make pairing-mutants``           hand-made mutants of release 1.2's frame controller logic through the bench
``make netlist-changes-12``        cells and nets that differ between stepping A's netlists at 1.1 and 1.2
=================================  ===========================================================================

Release 1.1
-----------

Release 1.1 is commit 0d54926, a functional ECO of both steppings on release 1.0's routed databases so that a delayed frame takes the right gains in its first cell after a short blanking or an early close (integration notes, Release 1.1).

===  ============================================  ==================================================================
run  command                                       verdict
===  ============================================  ==================================================================
27   ``make signoff``, fresh clone of 0d54926      SIGNOFF PASS ``anteater_a11`` and ``anteater_b11``, 30 passed each
28   ``signoff run --release`` on run 27's build   SIGNOFF PASS on both, 31 passed each, record 17 of 17
29   the kit's extra DRC rules, ``--only drc``     0 markers over 862 rules on each
===  ============================================  ==================================================================

=================================  ===========================================================================
command                            what it does
=================================  ===========================================================================
``make signoff-1.1``               release 1.1's sign-off of both steppings and its own checks
``make release-11``                release 1.1's RTL and testbench, the copy in build/release_1.1
``make eco-a11 eco-b11``           release 1.1's stepping A ECO and stepping B on it
``make bench-11``                  every bench run on RTL 1.1 in both simulators
``make own-checks-a11``            release 1.1's own checks of stepping A, the bench and the four-state runs
``make own-checks-b11``            release 1.1's own checks of stepping B
``make handoff-a11 handoff-b11``   release 1.1's hand-off folders, after ``make signoff-1.1``
``make trace-vblank``              the trace of vblank_zero on release 1.0 and RTL 1.1
``make corner-mutants``            hand-made mutants of release 1.1's corner logic through the bench
=================================  ===========================================================================

Release 1.0
-----------

Release 1.0 is commit c15b345, the first layout, which releases 1.1 to 1.3 keep. Stepping A is the full flow and stepping B the timing ECO on it (integration notes, Steppings, where both steppings' figures are given).

.. image:: images/routed.png
   :alt: routed design of release 1.0
   :width: 480

The routed design of release 1.0, drawn by ``make routed-picture`` from the routed DEF.

===  ============================================  =====================================================================================
run  command                                       verdict
===  ============================================  =====================================================================================
23   ``make signoff``, fresh clone of c15b345      SIGNOFF PASS ``anteater`` (29 passed) and ``anteater_b`` (30 passed)
24   ``signoff run --release`` on run 23's build   SIGNOFF PASS ``anteater`` (30 passed) and ``anteater_b`` (31 passed), record 17 of 17
===  ============================================  =====================================================================================

=================================  ===========================================================================
command                            what it does
=================================  ===========================================================================
``make signoff-1.0``               release 1.0's sign-off of both steppings and its own checks
``make release-10``                release 1.0's RTL, testbench and model, the copy in build/release_1.0
``make groute``                    global route of the placed design and its congestion report
``make final``                     clock trees, routing, fill, extraction and the routed picture
``make gds``                       the merged GDS of the routed design
``make eco-b``                     stepping B, the timing ECO on stepping A's routed database
``make signoff-b``                 stepping B's sign-off run
``make own-checks-b``              equivalence with the RTL and with stepping A, the frozen SRAMs and grid,
                                   scan shift, layout targets and hold at 60 ps on stepping B
``make handoff handoff-b``         the hand-off folder of each stepping, after ``make signoff-1.0``
``make handoff-records``           the manifests and timing summaries of both folders into runs/handoff
``make slack``                     the sign-off command's slack and electrical checks only
``make clocks``                    skew, insertion delay and SRAM lead per clock at both corners
``make hold-margin``               hold on the routed design at 60 ps uncertainty
``make picture``                   the small picture of the placed design
``make routed-picture``            the picture of the routed design above
=================================  ===========================================================================

Release copies
--------------

The main line holds release 2.0's RTL and release 1.3's testbench and model. Each earlier release's RTL, testbench and model are a copy of the main line's with the later patches in ``eco/`` taken back, newest first (``make release-13``, ``make release-12``, ``make release-11``, ``make release-10``). Their scripts are unchanged in this checkout, so ``make signoff-1.3``, ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` rebuild and sign off both steppings of each. Run 40 rebuilt the routed DEFs of releases 1.0 to 1.3 byte for byte after the main line's move, and run 47 signed off release 1.3 again from a fresh clone.

Each stage keeps its database and runs again only when the content of its inputs changes. Build output goes to ``build/``, and ``make clean`` empties ``build/anteater``.

The function is given in the specification, the ports and registers in the interface, and the design review's findings with their tests in the design review.

==================  ==================================================================================================
folder              content
==================  ==================================================================================================
rtl/                SystemVerilog RTL, one module per file; ``rtl/files.f``
tb/                 top-level testbench and unit benches
model/              transaction-level reference model
constraints/        SDC for the ``func`` and ``shift`` modes
flow/               one script per layout stage and the settings by stage; stepping C's in flow/c
scripts/            floorplan check, congestion map, layout picture
signoff/            sign-off configurations and the locked limits
eco/                the patches of releases 1.1, 1.2, 1.3 and 2.0, and the design descriptions of releases 1.0 to 1.3
doc/                specification, interface, floorplan, stepping C layout, integration notes, releases, design review
runs/               run table and records of the deciding runs
tools/              everything that names the team's tools
tests/cases/        inputs the project writes for its own checks
==================  ==================================================================================================

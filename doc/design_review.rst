Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. A second review of the plan added cases S1 to S4. The plans of releases 1.1, 1.2 and 1.3 were reviewed the same way, against the requirements, the specification and the released RTL, and added cases E1 to E5, G1 to G5 and H1 to H6. The plan of stepping C (release 2.0) added cases J1 to J5, and a reading of release 1.3's main line added K1 to K5. A reading of release 2.0's main line added L1 to L5, and the plan of release 2.1 M1 to M4. A reading of release 2.1's main line added N1 to N4, and the plan of release 2.2 P1 to P5. A reading of release 2.2 added Q1 to Q3, and the plan of stepping D (release 3.0) T1 to T4. Driving release 3.1 through its ports added R1 to R7, and the two cases that release 3.2 left open added U1 and U2. A case that release 3.3 left open added U3, and one that release 3.4 left open U4. Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their ``+test`` argument. Which runs have passed is recorded in Releases and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the macro widths from the LEFs and the first row assignment, no straight 150 um corridor fits a 2.0 mm core.
     - serious
     - Every row is split evenly about the corridor. The output records get a row of their own in the south stack and the gains a 2 x 2 cluster in the central band.
     - floorplan check in CI (corridor free in every row, aspect ratio, utilization)
   * - R2
     - After a core reset the memories hold random data, so every tile looks flashed and the first delayed frame reads a half that no sweep wrote.
     - serious
     - An initialization pass writes every history, output-record and gain word with ``tready`` low, and the block starts in bypass.
     - ``tables`` (every word read back after reset), gate simulation from random and all-ones starts
   * - R3
     - Frames paired by count lose their pairing after a reset, drop or repeat, and one configuration copy for both streams mixes two grids.
     - serious
     - Frames are paired by order through tokens, and each frame's configuration travels with it.
     - ``pairing``
   * - R4
     - ``rst_fab_n`` clears the held address and data of a table write while the core still sees the request, and the core writes zero to the wrong word.
     - serious
     - Holding registers and the shadow carry no reset, and the core captures them once when its synchronized request rises.
     - ``reset_min`` (fab reset in each cycle of a transfer)
   * - R5
     - An asynchronous reset at the SRAM wrapper inputs turns an access into a write to another word.
     - serious
     - Wrapper inputs have no reset and the enables clear synchronously. All clk_core logic resets synchronously.
     - ``reset_min`` and ``tables`` (core reset during table writes, every word read back), SRAM hold in sign-off timing
   * - R6
     - A table write waits for the end of the frame, about a million core cycles, with the AHB bus held.
     - serious
     - Windows are open only in bypass and complete within 16 clk_fab cycles; otherwise ERROR.
     - ``tables``
   * - R7
     - With the tree frozen, stepping B cannot fix SRAM input hold at 60 ps uncertainty.
     - serious
     - The SRAM clock offset is sized in stepping A for 60 ps at both corners (0.90 ns slow, 0.42 ns fast).
     - SRAM lead at both corners in ``make layout-targets``, stepping A timing at 60 ps hold uncertainty, stepping B sign-off
   * - R8
     - The sweep meets the output meter's last record write on a single-port bank.
     - minor
     - The sweep starts only when no delayed frame is in progress and every unit is idle.
     - ``pairing`` (delayed stream ending one frame after the look-ahead stream, bottom-right tile flashing)
   * - R9
     - Tile widths of 77 or 78 split a beat between tiles or interpolation cells.
     - minor
     - Tile width is a multiple of 4 and tile height is even. Other values end with ERROR.
     - ``raster`` (range checks, 80- and 96-pixel tiles)
   * - R10
     - 8-bit stamps wrap and old transitions count again 256 frames later.
     - minor
     - Word A keeps the count of valid stamps and every used tile is aged every frame.
     - ``stamps``
   * - R11
     - Empty tiles are normalized by a pixel count of zero.
     - minor
     - A used-tile grid from the configuration. Empty tiles are skipped and get unity gain, interpolation clamps at the last used centre.
     - ``raster``
   * - R12
     - ``la_tready`` and ``dv_tready`` have no output budget.
     - minor
     - Both come from flops and carry the corrected video's 3.2 ns.
     - sign-off ``sdc`` and ``slack``
   * - R13
     - Stepping B's targets were held by nothing.
     - minor
     - Stepping B has its own locked limits.
     - sign-off ``lock``
   * - R14
     - The north channel's only way to the central band was the corridor, with about 372 nets for 374 tracks.
     - serious
     - The history rows hold only the history memories, so about 300 um at each end carries the channel's nets.
     - global route of the placed design with no overflow, congestion map in runs/
   * - R15
     - Port register, gain address, macro sample, capture, interpolation, two multiplier stages and output make eight stages against seven.
     - serious
     - The interpolator reads ahead of the beat and steps by addition, so no memory read is in the pixel path. The latency is 6.
     - latency assertion in every bench run
   * - R16
     - Hold repaired with no margin leaves many endpoints that stepping B must fix, more than 2% of instances.
     - serious
     - Stepping A repairs hold with a 20 ps margin and keeps cell density low along the macro pin channels.
     - stepping A timing at 60 ps, moved-instance count in stepping B's sign-off
   * - R17
     - The block's 3% drop and the chip's drop to the feed points add up.
     - minor
     - The 3% is counted from the points where the chip's TopMetal2 crosses the block's TopMetal1 straps. The integration notes give the pitch.
     - sign-off ``ir`` with those feed points as sources
   * - S1
     - The frame store drops the delayed copy of frame 10. Sweep 11 waits for a corrected frame 10 that never comes, the end of delayed 11 is taken for it, and every later frame gets the previous frame's gains with no late-sweep report.
     - serious
     - A sweep starts as soon as a look-ahead frame has closed and no delayed frame is in progress. An older pending sweep is discarded, and the output trim is used only if a corrected frame ended since the last sweep.
     - ``pairing`` (dropped and repeated delayed frames)
   * - S2
     - A core reset just before an edge changes a table's address path while the write enable still shows 1, and the macro writes the data to another word.
     - serious
     - Every clk_core flop resets synchronously from one flop, and the wrapper enables clear at the same edge, so address and enable change together.
     - ``reset_min`` (core reset in each cycle of a table write, every word read back)
   * - S3
     - A source that drops to 720 lines after the last 1080-line frame never reaches the counted end, so no copy is requested and the new height is never taken.
     - serious
     - The core takes copies back to back while no look-ahead frame is open, after reset too, and once after every early close.
     - ``raster`` (height shrinks without warning)
   * - S4
     - Tiles outside a smaller raster are not aged, and their stamps look recent again when the raster grows 256 frames later.
     - minor
     - A frame whose size, tile size or enable differs from the previous one is fresh: its history, integrators and previous gains start from initial values.
     - ``stamps`` (shrink and regrow after more than 256 frames)
   * - E1
     - A delayed frame that closes early stays open until the next SOF, so the first-cell read between frames never runs. A token rule that waits for that read leaves the token untaken, keeps the delayed stream busy and the core out of bypass.
     - serious
     - Release 1.1's fix depends on no idle gap and no read between frames: the corner registers follow the sweep's masked writes to word 0.
     - ``early_close`` (three cases, each followed by bypass), on RTL 1.0 and 1.1
   * - E2
     - The sign-off bench holds twelve runs, the command's limit, and a separate walk over the blanking boundary would be a thirteenth.
     - minor
     - ``vblank_zero`` is the walk and contains every blanking of ``short_vblank``, whose place it takes in release 1.1's sign-off bench.
     - ``vblank_zero`` (both outcomes at every gap of 4 or fewer)
   * - E3
     - A new configuration that includes stepping A's limits passes the lock check, but nothing binds it to them.
     - minor
     - Each release's configurations include locked limits files of their own name.
     - sign-off ``lock`` on ``anteater_a11``, ``anteater_b11``, ``anteater_a12`` and ``anteater_b12``
   * - E4
     - The [frozen] table of an ECO on stepping A can hold only TopMetal1 and TopVia1, so the Metal5 straps and the SRAM places are compared by nothing.
     - minor
     - The SRAM and supply-wiring comparison also runs between the start and the result of each functional ECO.
     - ``make frozen-a11``, ``make frozen-a12``
   * - E5
     - The nearest chain to an added register could be the clk_fab chain, and the zero-delay shift run would still pass.
     - minor
     - An added register joins a clk_core chain, and the new chain list goes through the scan shift run.
     - ``flow/eco_a12.tcl`` (chain walk), scan shift on stepping A 1.2
   * - G1
     - Both streams 8 lines of a 12-line programme at 16 x 4 tiles, look-ahead beats back to back. With the delayed SOF on the early-close beat the model sweeps and the RTL does not, and one cycle later the RTL sweeps and the model does not.
     - serious
     - One rule in positions of both streams, a look-ahead beat first within a cycle, in the model and the RTL alike. The model changes in release 1.2's copy.
     - ``short_source`` (offsets of -1 line, -1, 0, +1 cycle and +1 line, and the order cases at a counted end)
   * - G2
     - A 1,000-line source at 1080p with the delayed SOF one line after the look-ahead SOF: every delayed frame takes the token of the frame before, and no late sweep is counted.
     - serious
     - A short source is a configuration error. No frame that closes early is swept, and every such frame counts a late sweep at its close.
     - ``short_source`` (EVENTS after every frame)
   * - G3
     - With rows 15 and 16 never completed, each sweep would attenuate them from stale history and lower their integrators until they are black.
     - serious
     - No frame that closes early is swept, so every sweep is of a frame that completed all its rows.
     - ``short_source`` (stale row, 64 frames at TRIM_STEP 0xFF, read back in bypass)
   * - G4
     - A window of phases in clk_core cycles needs wide counters and many cells against the ECO's move limit, and the model sees beats, not cycles.
     - minor
     - The rule is stated in lines and beats from the position registers that exist. No window in cycles.
     - ``short_source``, ``make pairing-mutants``
   * - G5
     - A separate short-source run would be the sign-off bench's thirteenth.
     - minor
     - ``short_source`` is one sustained episode, chained after ``reset_fs``.
     - sign-off ``bench`` (``+test=reset_fs +then=short_source``)
   * - H1
     - A delayed frame whose own sweep still runs at its SOF, after a later one-line look-ahead frame closed early since that sweep started, reuses the previous half, and release 1.2 counts nothing for it (``running_q & ~pending_after``). Two frames without their own gains count one. That rule came in to leave a hand-made mutant no case, which is not a reason to change a design.
     - serious
     - Every delayed frame is decided once, at the later of its SOF and its look-ahead frame's close, and counts when it is not corrected with its own frame's sweep. The running sweep's exception is gone, and so is the mutant that named it (specification, Mutants of the late-sweep change).
     - ``short_source`` (sweep running over an early close, one line late, one cycle late and on the early close's beat)
   * - H2
     - A delayed SOF that takes an older token that was never taken, after a short blanking or when only the delayed stream falls short, goes out with the previous frame's gains, and release 1.2 counts it only when no token is found. A delayed-only short source counts its first frame only.
     - serious
     - The count compares the token's frame stamp with the frame that the delayed frame pairs with, whichever token it takes.
     - ``vblank_zero`` (own token, older token or reused half, told from the data), ``short_source`` (delayed stream short for eight frames at two offsets), ``early_close``
   * - H3
     - A count at the delayed SOF and another at the early close cannot both be exact. Full frame N, one-line N + 1, full N + 2 and a blanking of 8 cycles: delayed N + 1 takes N's untaken token while N + 2's sweep is pending, and would count twice.
     - serious
     - The later of the two events decides, so each frame is decided exactly once, and at most one frame in a cycle.
     - ``early_close`` (untaken token after a one-line frame)
   * - H4
     - At 16 x 4 tiles, 8 lines of a 12-line programme, ENABLE cleared in the episode: the first disabled frame's token is visible about 34 cycles after its early close. A delayed SOF at -1, 0 or +1 cycle reuses the last enabled half, so the disabled frame is attenuated and nothing is counted, while the model passes it at unity.
     - serious
     - The specification states the window, and a disabled frame that is not passed at unity counts. The bench follows both outcomes of the window and checks the count of the one the data shows.
     - ``short_source`` (ENABLE cleared and set again in the both-short episode, at every walked offset)
   * - H5
     - The specification and the interface table said that a delayed SOF's count and an early close's count in one cycle add two, which neither the RTL nor the model did, and the integration notes said that a dropped or repeated frame gives a late count, which the block cannot see.
     - minor
     - The +2 row is gone. The specification lists the pairings that the block cannot see with what each counts, and the notes' advice to software follows it.
     - ``pairing`` (dropped, repeated and core reset phases with their counts)
   * - H6
     - Stepping B's worst transition is 0.897 ns against 0.9 ns at ``rebuffer12198/A``. The repair works on global-route estimates with 25% in hand, and that net routes 1,379 um around an SRAM column.
     - serious
     - Stepping B at 1.3 is also repaired on the routed layout extracted as sign-off extracts it, to 0.80 ns, and held at the 0.85 ns target that the specification derives.
     - ``make transition-b13`` and ``test-transition-b13`` (the same layout against 0.70 ns)
   * - J1
     - Release 1.0's design file, the synthesis of release 1.0 and release 1.1's design file read the main line's sources and model. Once the main line moves to release 1.3 and then to stepping C, release 1.0 is synthesized from the new RTL, its routed DEF is not rebuilt, the later ECOs edit another database, and release 1.1's bench runs against release 1.3's model.
     - serious
     - Stepping C's change is one more patch in ``eco/`` (1.3 to 2.0). Every release's RTL, testbench and model copy is made from the checkout by taking the later patches back, newest first. Release 1.0 has its own file list and design file, each design file names its own copy's model, and stepping C builds in ``build/anteater_c``.
     - run 40 (the routed DEFs of runs 23, 27, 32 and 37 rebuilt byte for byte after the move), ``make signoff-1.3`` from a fresh clone
   * - J2
     - A gate's clock pin is 0.4 to 0.6 ns early, so an enable taken from a deep load condition (the late count's decision, ``gain_interp``'s ``use_gain``) breaks setup at 140 MHz. Banks that loaded in every cycle hold their value once gated, so a register-paired proof against RTL 1.3 fails there.
     - serious
     - A deep condition is gated on a shallow registered superset with the recirculation multiplexer kept for the exact condition, or the bank stays ungated. Every enable is budgeted at the period less uncertainty and the gate's lead. The proof against RTL 1.3 qualifies outputs and macro inputs where the banks differ and states its limit.
     - ``make gate-enables-c`` (every enable's setup and hold slack), sign-off's slack check; ``make equivalence-13-20`` and its failing case, a bounded check of 4 cycles whose limit is stated (specification, Proof against release 1.3)
   * - J3
     - The locked pending row ``*`` might be read as a blanket that lets a released level read OPEN, or as a project key that covers no check.
     - not taken
     - None. The lock check passes the project's own rows beside it, and ``--release`` allows nothing open, so a released level must read PASS.
     - ``signoff lock`` in every function run, ``signoff run --release`` of ``anteater_c``
   * - J4
     - The first power goal of 67 mW needed 16.8 mW net of the gates' own power, at the top of the estimate for the gated banks on the workload run.
     - minor
     - The locked goal is 70 mW. The breakdown of release 1.3 by unit and bank states the figure that stepping C aims at (57 mW), and the duty run's power is reported beside the workload run's.
     - run 41 (the breakdown and the aim), the power check of ``anteater_c``
   * - J5
     - Once the control units are gated their leaves carry gated clocks, and a metal ECO can only add leaf connections. A register that loads in every cycle cannot join a gated leaf, and its only other choice is a gate's early leaf, which cost release 1.3 0.3 ns of setup.
     - serious
     - The tree keeps free sinks on balanced, ungated leaves in each control unit, as many as the specification states (frame control 16, controller 8, predictor 4, register side 8), by building it with reserve sinks that are taken out after.
     - ``make free-sinks-c`` and ``test-free-sinks-c``
   * - K1
     - Release 1.3's ECO registers hang on clock-gate leaves 0.6 to 0.8 ns early, with a delay cell on each next scan input, because 886 of 899 leaves drive the fanout limit of 8. The late-count path became the block's worst at +0.262 ns.
     - serious
     - As J5, for stepping C's tree.
     - ``make free-sinks-c`` (free sinks and their leaves' arrival against the clock's register arrivals)
   * - K2
     - The README's "power, 1080p workload" was the ``workload`` run, a 320 x 68 raster with a beat in almost every cycle of the frame. 1080p60 fills 44% of the cycles, which the ``duty`` run models.
     - minor
     - The README gives the power of each run by name, and Releases gives each run's fill.
     - run 41, the README's table, Releases, Release 2.0
   * - K3
     - The README's Contents said that ``eco/`` holds release 1.1's and 1.2's patches. It also holds release 1.3's, and now 2.0's.
     - minor
     - The Contents list every patch.
     - Releases, Release copies
   * - K4
     - The specification's open case that decides two frames in one cycle "needs ACTIVE_WIDTH of 2", while ACTIVE_WIDTH's range is 16 to 2044 and a write outside it ends with ERROR. It did not say whether a legal configuration or a short source can reach it.
     - minor
     - The specification says which of them can reach it.
     - specification, Late sweeps
   * - K5
     - Sign-off read 83.8 mW on the workload run, about 48 mW of it in registers and 20 mW in the clock tree. Only about 1,500 of some 9,900 flops sat behind clock gates, and the SRAM wrappers loaded their pin registers in every cycle.
     - serious
     - Stepping C gates every bank that holds its value in most cycles (specification, Clock gating).
     - run 41, the power check of ``anteater_c`` on the workload and duty runs
   * - L1
     - Stepping C keeps free sinks on ungated leaves for a later metal ECO, but its layout holds no spare cell, so a change confined to the metal and via layers can add neither a register nor a gate, and every fix would need new base masks.
     - serious
     - Release 2.1 carries 42 groups of spare cells fixed among their units' registers: 48 flops, 1,008 gates and 329 ties (14,200 um2), derived by unit from the netlist changes of releases 1.2 and 1.3 (specification, Spare cells). The specification states what a metal change may rewire, judged by sign-off's frozen check against release 2.1's routed database.
     - ``make spare-cells-c21`` and ``test-spare-cells-c21``, runs 49 and 51
   * - L2
     - ``make equivalence-13-20`` checks 4 cycles from one common start with the sweep engine idle. Start states in which the releases differ, resets and longer sequences are not covered.
     - serious
     - Not fixed. An induction proof with the register correspondence, held banks under their readers' valid bits and RTL 2.0's own registers in the invariant (``make proof-13-20``) was tried three ways and is not closed. The bounded check and its failing case stay in the own checks, and the specification states the limit.
     - run 48, ``make equivalence-13-20`` and ``test-equivalence-13-20`` in run 51
   * - L3
     - The README had grown to 22.5 KB, with a 30-row table, 45 make targets and 15 open items.
     - minor
     - The README holds the current release's status, targets, open items and commands in under 6,000 characters. Earlier releases' figures and commands are in Releases.
     - the README, Releases
   * - L4
     - The free-sinks check's condition on the leaves' arrival had no failing case of its own.
     - minor
     - A case gives the predictor an empty leaf on the clock's root, which offers enough sinks but arrives far ahead of every register, and the check must fail on the arrival alone.
     - ``make test-free-sinks-c`` and ``test-free-sinks-c21`` (run 51)
   * - L5
     - The SRAM views state a zero capacitance limit on ``A_DOUT``, so the hand-off timing report listed 448 SRAM output pins as violated while sign-off holds them to the SDC's limits.
     - minor
     - The report holds those pins to the SDC's limits as sign-off does, counts their rows in a column of their own and lists only the other violators.
     - ``make handoff-c21`` from run 51's sign-off run (runs/handoff)
   * - M1
     - The stitch traces every scan flop's clock to a port and stops on a tied one, and ``scan_en`` is connected before the spares exist, so a spare flop with a tied clock, scan enable or reset would stop the stitch or load its data in shift and lose the bits behind it.
     - serious
     - A spare flop takes the clk_core root at insertion, ``scan_en`` on its scan enable, a tie-high on its reset and a tie-low on its data input, and the stitch gives it its place in a chain. Only the gates have all inputs tied.
     - ``make scan-shift-c21`` (ten chains, 9,940 flops) and ``make spare-cells-c21``, run 51
   * - M2
     - The outline grows with the cell area, and the plan's 3% of spare area would have needed 3.63 mm2, over the 3.6 mm2 limit, and moved the outline, pins and feed points that the chip has taken.
     - serious
     - Release 2.1 keeps release 2.0's die, core, macros, pins and grid, with 14,200 um2 of spares inside (53.0% utilization).
     - ``make frame-c21`` (the floorplan and grid DEF equal to run 44's), sign-off's frozen check, ``make pin-order-c21`` and ``layout-targets-c21``, run 51
   * - M3
     - The spare step belongs between global placement and the stitch, both in stepping C's placement script, whose content is an input of release 2.0's layout.
     - serious
     - Release 2.1 builds in ``build/anteater_c21``, and the placement script sources the spare step only when ``SPARE_CELLS`` names one, which release 2.0 never does.
     - run 50 (``make signoff-2.0`` from a fresh clone, routed DEF as run 44)
   * - M4
     - RTL 2.0's ``sweep_busy_q`` has no partner in RTL 1.3 and drives the SRAM access gates, so an invariant of paired registers alone is not inductive.
     - serious
     - The invariant gained facts on RTL 2.0's own registers (``sweep_busy_q``, the wrappers' ``capture_q``, ``line_moved``) and a lemma of RTL 1.3's sweep. The step still fails elsewhere and the proof is not closed (L2).
     - run 48
   * - N1
     - Steppings A and B (releases 1.0 to 1.3) and stepping C (2.0, 2.1) all read ``0x464C_4101`` from ID, while their behaviour at the registers differs, so a driver cannot tell stepping C from the delivered steppings.
     - serious
     - Release 2.2 gives ID the fields block code, stepping and metal revision (:doc:`interface`, ID register) and reads ``0x464C_4301``, stepping C at metal revision 1, made in the metal layers alone.
     - the top-level bench's ID read on RTL 2.2 (``make bench-22``), the reset bench (``make xreset-22``, failing case ``test-xreset-22``), sign-off's ``rtl`` and ``equiv`` on release 2.2's netlist, run 60
   * - N2
     - The register block (``u_ahb_regs``, clk_fab) and the pass-through (``u_fs_pipe``, clk_fs) hold no spare group, and every spare flop is on clk_core, so a new control bit or a changed register field needs base layers.
     - serious
     - Not fixed, since a metal revision cannot add cells. The specification (Spare cells) states the limit, and the next base-layer revision adds groups there with spare flops on clk_fab and clk_fs. The open items list it.
     - :doc:`spec`, Spare cells; run 58 (what the groups left can make)
   * - N3
     - Release 2.1 has 418 more hold buffers than release 2.0, and the rise was not traced.
     - minor
     - The hold buffers of both releases are broken down by endpoint group. The rise is on scan inputs (+303) and flop data inputs (+197), from release 2.1's wider routed clock tree at the fast corner, while the SRAM inputs fell by 99.
     - ``make hold-buffers-c`` and ``hold-buffers-c21``, run 57
   * - N4
     - The extra DRC rules of release 2.1 read run 49's GDS, not the released one.
     - minor
     - The kit's extra rules run on release 2.2's GDS from the release run.
     - run 62
   * - P1
     - The plan put the ``ahb_hrdata`` port buffers far from every spare group and feared legs beyond what a spare gate drives within 0.85 ns.
     - serious
     - The read-data bits were traced to their heads, which stand beside ``u_reg_bridge`` group 6 about 1,000 um west of the ports, with inverter chains driving the long leg. Four encodings were weighed, and ``0x464C_4301`` needs one bit and two spare gates, with 483.5 um of wire added in all.
     - ``make id-trace-c22``, run 58
   * - P2
     - The spares carry ``dont_touch``, and the flow's route step answers an antenna violation with diodes and placement, which would change the base layers.
     - serious
     - Release 2.2's change clears the mark on the two spares it uses, and its own route unwires the seven changed nets, routes them with metal bridges alone against antennas and stops on a violation or on any changed cell. Sign-off's frozen check holds base layers, clock tree, pins, pin order and outline against release 2.1's routed DEF.
     - ``make route-c22``, sign-off's ``frozen`` (10 nets rerouted, 0 cells changed), runs 58 and 60
   * - P3
     - The ID value also lives in the model, the bench package, the reset bench and two unit benches, so a patch of the RTL alone fails the bench on the RTL and both netlists.
     - serious
     - ``eco/release_2.2.patch`` changes all of them in a copy, and release 2.2's benches, netlist benches and reset runs read that copy. The locked main-line files stay.
     - ``make bench-22``, ``bench-netlist-c22``, ``xreset-netlist-c22``, ``unit-regs-22``, ``unit-model-22``, run 60
   * - P4
     - A metal revision changes the abstract's routing obstructions and the timing views as well as the GDS and parasitics.
     - minor
     - The integration notes list what release 2.2 keeps and what the chip must take again.
     - :doc:`integration`, Release 2.2
   * - P5
     - Any field layout decodes ``0x464C_4101`` as one stepping and revision, yet steppings A, B and C all read it.
     - minor
     - ``0x464C_4101`` is reserved for every release before 2.2, names no stepping and must not be decoded. The fields hold for other values.
     - :doc:`interface`, ID register
   * - Q1
     - CI ran past its 20-minute aim, with the function checks on three source sets.
     - minor
     - CI runs the function checks on the main line and release 3.0 only, and stepping D's flow through placement. Older releases' copies keep their own targets (``function-a13``, ``function-c22``, ``xreset-22``).
     - ``make ci``, runs 73 and 79
   * - Q2
     - The register unit bench left ``scan_en`` open and ran in Verilator alone.
     - minor
     - ``tb/unit/tb_regs.sv`` drives ``scan_en`` low and its list carries the clock gates and the kit's models, so it runs in both simulators on the main line, RTL 2.2 and RTL 3.0.
     - ``make unit-regs``, ``unit-regs-22``, ``unit-regs-30``
   * - Q3
     - The route stage went on into detailed routing with up to 120 gcells of overflow.
     - serious
     - Stepping D's route stage stops above 20 gcells over by a track after repair, or any gcell over its tracks without the reserve. Zero was planned and not reached: 3 to 10 gcells stay at two passages by the macros that are at capacity in the router's model even with no reserve (2 in release 3.5, 3 in release 3.4, 4 in release 3.3, 1 in release 3.2, 10 in release 3.1, 1 at best in run 74's trials). Open, in ``signoff/pending``.
     - runs 65 and 74, :doc:`stepping_d`, Route
   * - T1
     - Stepping C's floorplan script derives the core from the synthesized area, so a few hundred um2 move the outline and pins.
     - serious
     - Stepping D's floorplan reads the die, core, rows, tracks, macro places, pins and grid from stepping C's floorplan DEF and derives none. The area budget at 54% is stated. Release 3.0 was 0.1 point over it, release 3.1 reads 53.9% with less hold margin into the SRAMs, release 3.2 53.8%, release 3.3 54.0% with 20 ps of hold margin, release 3.4 53.9%, and release 3.5 53.7%. Stepping D's floorplan check holds the placed cells to that budget too (52.1% in releases 3.4 and 3.5).
     - ``make frame-d``, sign-off's ``frozen`` against release 2.2, ``make layout-targets-d``, runs 67, 75 and 81
   * - T2
     - Placed slack does not protect the routed margin: it fell by up to 0.24 ns to sign-off.
     - serious
     - The RTL was changed from a trial route's paths after the tree and on extracted parasitics (runs 65, 66). The RTL changes alone reached +0.097 ns on the trial route; with the route stage's setup repair to +0.3 ns release 3.0 starts its ECO at +0.334 ns, release 3.1 at +0.242 ns, release 3.2 at +0.328 ns, release 3.3 at +0.137 ns, release 3.4 at +0.037 ns and release 3.5 at +0.149 ns.
     - ``make paths-d``, runs 65 to 67
   * - T3
     - No spare group fits by the pass-through's first stage.
     - serious
     - The corridor's foot and head are four rows longer, placement regions hold each stage to its end, and one clk_fs group stands at each stage. The spare check holds a group within 40 um of each stage and of the register block, on every clock.
     - ``make spare-cells-d``, ``test-spare-cells-d``
   * - T4
     - Every metal revision must change the ID, which synthesis folds into the read multiplexer.
     - serious
     - The metal revision field comes from a tie-high and a tie-low for each bit, kept through synthesis and layout. A trial change to ``0x464C_4401`` moves one load between ties and routes one net, and sign-off's frozen check holds the base layers.
     - ``make revision-ties-d``, ``revision-d``, ``frozen-revision-d``, run 72
   * - R1
     - A change of size whose first frame closed early left the old grid's history, gains and integrators in use, since freshness was decided only against the frame before.
     - serious
     - Freshness holds until the sweep of an enabled fresh frame has published, and that sweep starts every used tile from I = 0 and unity.
     - ``fresh_early``
   * - R2
     - Three flashes in a second were attenuated at the reset thresholds: six stamps, COUNT to 6 and FLASH_LIMIT to 6 could not flag only more than three.
     - serious
     - Seven stamps, COUNT 0 to 7 and FLASH_LIMIT 1 to 7 with reset 7, so the seventh transition, the first of a fourth flash, is the first that flags.
     - ``three_flashes``, ``make unit-regs-32``, ``test-unit-regs-32``
   * - R3
     - Asserting one reset moved ``la_tready``, ``dv_tready``, the AHB response and ``fso_*`` between edges of their clocks, and no constraint timed a path from a reset pin to an output.
     - serious
     - Each reset is taken in by two flops and acts at its clock's edges; the output stage of the pass-through has its own synchronizer and eight copies of a third flop. No path leads from a reset pin to an output, and the clears reach the outputs within their output delays.
     - ``reset_phase``, the reset bench, ``make reset-paths-d``, ``test-reset-paths-d``, run 80
   * - R4
     - The stamps of a tile that short lines left incomplete were never aged and counted again after the 8-bit stamp wrapped.
     - serious
     - The sweep ages every used tile it visits and writes COUNT back; 128 enabled closes with no sweep make the next frames fresh; a fresh sweep clears history that the fresh frames did not replace.
     - ``stamp_wrap``, ``tb/unit/tb_control.sv``
   * - R5
     - A delayed frame that reused the previous half read gains that the next sweep wrote or had just written.
     - serious
     - An enabled sweep with no delayed frame in progress waits until the newest token is read or visible, and a sweep that ends while the stream holds an older half moves the delayed copy to the token it replaced.
     - ``reused_half``
   * - R6
     - A frame shorter than the 24-cycle drain was updated with the previous frame's stamp, fresh bit and thresholds, and its area went to the frame that closed.
     - moderate
     - Each frame's parameters reach the updater and the predictor 15 cycles after its SOF, and a closed frame's area is taken at its drain end or that settle.
     - ``drain_frame``
   * - R7
     - The assertion ``queue_never_starves`` fired on a legal line that follows a short line within 16 cycles.
     - minor
     - The assertion allows the one miss of a line that starts within 16 cycles of a restart, and the bench accepts unity or exact gains on such a line.
     - ``short_restart``
   * - U1
     - A steady tile of the old grid kept its word through a fresh sweep, since its content is the state that initialization leaves, and the new tile at its address counted a transition against its EXTREME at its first measurement.
     - serious
     - Every word holds the epoch of the frame that wrote it, a change of size or enable starts a new epoch, and a word of another epoch is never used. The fresh sweep clears every older word in the largest grid used since the last one.
     - ``old_grid``, ``old_grid_reset``, ``tb/unit/tb_control.sv``
   * - U2
     - A frame of 8 to 14 beats whose next SOF came within 15 cycles was updated with the previous frame's stamp, fresh bit and thresholds, since the next SOF restarted the settle.
     - serious
     - Every SOF reaches the updater through a 15-stage line with its frame's enable, and the values of the last frame of 8 cycles or more before the newest are kept until its turn.
     - ``short_fresh``
   * - U3
     - A step that reached the oldest epoch while a fresh sweep ran left the epochs no longer run out at that sweep's clean end, so the words of the old epoch value that it read after the step, and the next fresh sweep of that value, were kept, and a later frame measured against them.
     - serious
     - A step to the oldest epoch while a fresh sweep runs keeps the epochs run out past its end, as a step to the sweep's own epoch does, so the next fresh sweep clears every word it reads.
     - ``epoch_round``, ``tb/unit/tb_control.sv``
   * - U4
     - While the epoch values were run out, the freshness hold was released at the start of a fresh sweep of the newest epoch. When that sweep dropped a clear, or when the 128-frame rule brought the value round after the hold was released, the first frame after the sweep's end was not fresh and measured against a word of the value's earlier use.
     - serious
     - The hold is released only by a fresh sweep that starts with the values not run out, and a step that brings the values round makes its frame fresh and sets the hold, so the frames stay fresh until a clearing sweep has ended with no clear dropped and the next fresh sweep starts.
     - ``dropped_clear``, ``due_round``, ``tb/unit/tb_control.sv``

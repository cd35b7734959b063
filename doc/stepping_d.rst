Stepping D layout
=================

Stepping D is a new base-layer revision in stepping C's die, built as releases 3.0 and 3.1 and, with its function mended, as releases 3.2 to 3.5. It runs clk_core at 148.5 MHz (6.734 ns), the 1080p60 pixel rate, and the same die serves the 140 MHz grade (specification, Clock grades). It adds spare groups with flops on clk_fab and clk_fs, and its ID reads ``0x464C_4400`` with the metal revision field taken from tie cells (:doc:`interface`, ID register). It is signed off as ``anteater_d`` (``signoff/anteater_d.toml``), whose locked limits are release 2.2's with the clk_core period at 6.734 ns. Its RTL is the main line with ``eco/release_3.5.patch``, made in ``build/release_3.5`` by ``make release-35``. Releases 3.0 to 3.4 build from their own commits (Releases).

Flow
----

Stepping D builds into ``build/anteater_d`` by the rules of ``stepping_d.mk``. Its constraints are ``constraints/func_d.sdc`` and ``shift_d.sdc``, stepping C's with the clk_core period and every bound derived from it at 6.734 ns. The settings are ``flow/d/settings.tcl``, which sources stepping C's and overrides what differs. The floorplan and grid stage has a script of its own. From placement on, ``flow/d/stage.tcl`` runs stepping C's stage script of the same name with stepping D's settings in place of stepping C's, so ``flow/c`` stays as releases 2.0 to 2.2 read it.

=========  ===========================  ================================================================
stage      script                       what differs from stepping C
=========  ===========================  ================================================================
synth      synthesis script             ``func_d.sdc``, and the metal revision ties kept
floorplan  ``flow/d/floorplan.tcl``     stepping C's frame read, not derived; foot and head four rows
                                        longer; pass-through stages held to the corridor's ends, with
                                        the output stage's reset flops; ties kept; soft blockages at
                                        the gain channel's mouths
pdn        ``flow/d/pdn.tcl``           the grid comes with the frame, only the cells are joined
place      stepping C's, with           spare groups on every clock (``flow/d/spares.tcl``)
           ``flow/d/spares.tcl``
cts        stepping C's                 none
route      stepping C's                 Metal2 and Metal3 reserves 0.25, setup repaired to +0.3 ns on
                                        the global route, at most 20 gcells over by a track
eco        stepping C's                 none; release 3.4's ended with ``flow/d/eco_nets.tcl``, a
                                        diode beside one SRAM address pin and one spare tie net routed
                                        again (run 95), which release 3.5's layout does not need
final      stepping C's                 none
=========  ===========================  ================================================================

Frame
-----

The floorplan step reads release 2.1's floorplan and grid DEF (``build/anteater_c21/pdn.def``, which ``make frame-c21`` holds to release 2.0's, sha256 50a89a58...). It copies the DEF with the macros as its only components and no signal nets, and reads it as the starting floorplan of stepping D's netlist, with the supply ports made first so that their pins are read too. The die, core, 836 rows, tracks, the 14 macro places, all 543 pins and the grid's wiring are therefore stepping C's and none is derived. ``make frame-d`` compares them with stepping C's DEF line by line and fails a copy with one pin moved.

Two things change inside the core. Each of the corridor's two hard blockages ends four rows further from the core's edge, which gives the foot and the head 95.12 um in place of 80 um for a spare group each. Wire length alone left the pass-through's input stage free to sit at either end, and a first placement put both stages in the head, so placement regions hold the input stage's 144 flops to the foot and the output stage's to the head. Each stage's reset synchronizer goes with it, since the scan-shift reset of the input stage passes its synchronizer's test mux, and with that synchronizer in the head the path crossed the die twice and missed its 8 ns (run 86).

Area
----

The layout check holds the utilization to 52% plus or minus 2 points, counted as the cells, antenna diodes and macros over the core (3,492,339 um2, of which the macros take 782,287 um2). At its 54% the core takes 1,103,576 um2 of cells, about 33,000 um2 more than release 2.1's routed cells. Stepping D spends that on the new spare groups (2,027 um2), the RTL's new registers (about 190 flops, run 66) and the repair at 6.734 ns.

Release 3.0's build reached 54.1% (1,105,518 um2, run 67), 0.1 point and 1,942 um2 over the budget, and ``make layout-targets-d`` failed on it. A build without the meters' extra stage reached 53.6%, but its routed setup slack fell from +0.334 to +0.058 ns. The SRAMs' input nets carried 1,179 of release 3.0's 2,622 hold buffers, which repair mends to 100 ps over the hold uncertainty there, against 40 ps elsewhere. Release 3.1 mends them to 80 ps (``sram_hold_margin`` in ``flow/d/settings.tcl``): 585 fewer hold buffers, 1,100,058 um2 of cells and 53.9% (run 75), inside the budget, with the worst hold at sign-off +0.068 ns on an input of the pass-through, not at an SRAM. The outline was not derived again.

Release 3.2 adds the history's write-back, which drives the bit masks and word B's address of the history SRAMs, and its trial layouts carried 958 to 1,068 hold buffers on SRAM inputs at 80 ps and reached 53.8 to 54.2%. It mends hold into the SRAMs to 40 ps over the uncertainty, 100 ps in all, and reads 53.8% with 1,147 hold buffers, 164 of them on SRAM inputs (run 81).

Release 3.3 adds the history epochs and the per-frame settle, 65 registers and 3,649 um2 of synthesis area (10,190 registers, 1,587,415 um2 with the macros) once the thresholds of an early SOF wait in the pending copy rather than in a third copy of their own. Sign-off read +0.086 ns of hold at the fast corner with 40 ps over the uncertainty everywhere, so hold is mended to 20 ps over it, and into the SRAMs to the uncertainty alone. The layout reads 54.0% (1,102,402 um2 of cells, 1,174 um2 under the budget) with 1,323 hold buffers, 19 of them on SRAM inputs (runs 86 and 90). The floorplan check's band before the tree ends at that budget, 54%, since stepping D keeps its outline; release 3.3 places at 52.2%.

Release 3.4 adds no register. Its layout reads 53.9% (1,101,811 um2 of cells with the eco stage's diode, 1,765 um2 under the budget) with 1,047 hold buffers, 94 of them on SRAM inputs, and places at 52.1% (runs 94 and 97). Release 3.5 adds no register either. Its layout reads 53.7% (1,094,526 um2 of cells, 9,050 um2 under the budget) with 668 hold buffers, 70 of them on SRAM inputs, and places at 52.1% (runs 101 and 102).

Route
-----

Long nets lose 0.9 to 1.2 ns of setup between the tree's placement estimates and the route at 6.734 ns (runs 65 and 66). The route stage therefore repairs setup on the global route's parasitics whenever a path is under +0.3 ns, and to that margin, where stepping C repairs only below -0.10 ns. The repair resized 558 cells and added 0.1% of area in release 3.0's build.

Detailed routing starts from a global route with at most 20 gcells over by a track after repair, and none over its tracks without the reserve. The plan was none at all. The gcells that stay are at the passage between the two lower gain macros, the gain channel's west mouth and the east history macros' corner by the corridor, where the router's model is at capacity even with no reserve (run 65). Soft blockages at the gain channel's mouths, taken out again by the spare step once global placement has used them, and a Metal3 reserve of 0.25 in place of 0.4 left 3 to 10 in stepping D's builds, where a build without the blockages left 13. Run 74 tried density caps at the gain macro's corner, a routability target under the router's capacity, smaller Metal2 and Metal4 reserves and longer routes on release 3.1's layout, and each left 1 to 23 gcells over (run 74), so zero overflow stays open. Release 3.2 reads the history's word B into the sweep, and with 0.4 on Metal2 two of its trial layouts left gcells over their real tracks by the history macros and at the corridor's foot. It keeps 0.25 on Metal2, the setting of run 74 with the fewest gcells over, and leaves 1 gcell one track into the reserve (run 81). Release 3.3 leaves 4 (run 90); one of its trials left a gcell on the corridor foot's west flank over its real tracks, which the route stage refuses (run 86). Release 3.4 leaves 3 (run 97), and release 3.5 2 (run 102). Detailed routing ended with no violation in every build.

Metal revision
--------------

The ID's metal revision field comes from ``u_ahb_regs.u_metal_revision``, one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each bit, each bit's load on the tie that the revision names. Synthesis keeps both ties, the floorplan step sets them and their nets ``dont_touch`` against repair, and the spare step puts each tie-high beside its tie-low by the read multiplexer. ``make revision-ties-d`` reads the routed netlist and fails a copy with one tie missing.

``make revision-d`` changes the current release's routed database to revision 1 (``0x464C_4401``) with ``flow/d/metal_revision.tcl``: bit 0's load moves from its tie-low to its tie-high, and release 2.2's route and check steps route that net alone. ``make netlist-changes-revision-d`` lists the pin changes against release 3.0's routed netlist and fails on anything but a load moved between ties, and ``make frozen-revision-d`` runs sign-off's frozen check on the base layers, clock tree, pins, outline and grid. The trial is a record, not a release.

Checks
------

``make own-checks-d`` runs every own check of stepping D with its failing case: the locked bench with release 3.5's tests on RTL 3.5 in both simulators at 6.734 ns and once at 7.142 ns, the tests of releases 3.2 to 3.5 on RTL 3.0, 3.2, 3.3 and 3.4, where each must fail, the register and model unit benches, the reset bench at the new ratio, the bench and reset runs on the netlists, the placed netlist's proof, the frame, the reset paths to the outputs, the path report by kind (``make paths-d``), the revision ties, the spare check on every clock, pin order, the floorplan and layout targets, hold at 60 ps, transition, the scan shift through ten chains, free sinks, gate enables, and the trial metal revision. ``make ci`` runs the function checks on the main line and release 3.5, the new tests of releases 3.2 to 3.5 on the RTL before them, and stepping D's flow through placement with the frame, floorplan, scan shift, proof and early checks.

Stepping C layout
=================

Stepping C is release 2.0, a new full-mask revision built from the main line's RTL, in which clock gates (``clock_gate``, ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable) clock most register banks. It is laid out by the full flow, not by an ECO, and one layout serves the base grade and the long-life grade. It therefore meets stepping B's figures in its own flow: 0.2 ns of setup uncertainty at 140 MHz, 60 ps of hold uncertainty at every corner, and 0.9 ns of transition with the specification's 0.85 ns target on sign-off's parasitics. It is signed off as ``anteater_c`` (``signoff/anteater_c.toml``), whose locked limits add a die of at most 3.6 mm2 and at most 70 mW on the workload run.

Flow
----

The settings are ``flow/c/settings.tcl``, which sources ``flow/settings.tcl`` and overrides what differs. Each stage has its own script in ``flow/c`` and writes ``build/anteater_c``. The stage scripts start as copies of stepping A's, because the scripts of a released layout stay as they are and ``make`` must rebuild releases 1.0 to 1.3 byte for byte. The constraints are stepping B's ``constraints/func_b.sdc`` and ``shift_b.sdc``.

=========  =====================  ==================================================================
stage      script                 what differs from stepping A
=========  =====================  ==================================================================
synth      synthesis script       stepping B's functional SDC
floorplan  ``flow/c/floorplan``   160 and 125 um history and lane channels, the die limit, the row
                                  above the lower gain pair
pdn        ``flow/c/pdn``         none
place      ``flow/c/place``       clock gates at their banks, soft blockages at four channel mouths
groute     ``flow/c/groute``      the worst paths written for review
cts        ``flow/c/cts``         reserve sinks in the control units, no SRAM behind a gate
route      ``flow/c/route``       stops on gcells over their tracks or a setup miss past -0.15 ns
eco        ``flow/c/eco``         setup, hold and limits on sign-off's parasitics, transition target
final      ``flow/c/final``       fill, checks and extraction of the ECO's database
=========  =====================  ==================================================================

Each stage saves its database, and a stage runs again only when its inputs' contents change. The ECO stage repairs on the routed layout extracted as sign-off extracts it (the PDK's cut resistances, and 1.12 times the capacitance at the slow corner). It mends setup to 50 ps, hold to 40 ps over the 60 ps uncertainty, and every pin over 0.80 ns, and routes the changed nets again.

Outline
-------

The outline follows from stepping C's own synthesis by the floorplan's derivation (:doc:`floorplan`), at 52% utilization and 1.3 to 1. The gates take the place of most recirculation multiplexers, so the cell area is below release 1.3's.

==========================  ==============================================
figure                      value
==========================  ==============================================
synthesized cells           41,367, of which 9,892 registers and 173 gates
                            (RTL 1.3: 43,835 and 9,876 registers)
synthesized cell area       780,243 um2 (RTL 1.3: 796,732 um2)
macro area                  782,287 um2
core                        2128.80 x 1640.52 um, aspect 1.298
die                         2144.16 x 1655.64 um, 3,549,957 um2
==========================  ==============================================

A synthesized cell area above about 800,500 um2 gives a die over 3.6 mm2, and the floorplan stage then stops with the area it would need.

The macro rows, the corridor and the pin edges and order are stepping A's. The history channel is 160 um and the lane channel 125 um, against 140 and 110 um in stepping A, and soft blockages 60 um wide over the four corridor-side channel mouths keep the placer's logic out of them. Both changes come from the flow's first trials on release 1.3's RTL (run 42), where those mouths ran one or two Metal3 tracks over the layer adjustment's reserve. Detailed routing starts only when no gcell needs more tracks than it has without the reserve. One gcell beside ``u_hist_ram[3]`` still stands one track into the reserve, and the router routes it with no violation.

The lower gain pair is mirrored, so its n-well reaches its top edge, which faces the gain channel with no halo. An FS row there puts its n-well 1.17 um away, under the 1.8 um of rule NW.b1, which the first layout of run 43 broke in two places. The floorplan therefore moves the pair up by one row where the row above it would be an FS row.

Clock gates and tree
--------------------

Each clock gate is moved to the centre of the registers that it clocks after global placement, and the tree builder balances the gated branches against the ungated ones, so the gates are nodes of the clk_core tree. The SRAMs hang on their own ungated branch as in stepping A, with the same trim of their lead, and the tree stage stops if an SRAM clock pin lies behind a gate. The Liberty fanout limit of 8 binds every level.

A register that a later metal ECO adds must go on a balanced, ungated leaf of its own unit (specification, Clock gating). In release 1.3, 886 of 899 clk_core leaves drove 8 sinks, and the ECO registers went on clock-gate leaves 0.6 to 0.8 ns early. The tree is therefore built with reserve sinks, flops of the ECO register's own master (``sg13g2_sdfrbpq_1``), on the root of clk_core beside each control unit's ungated registers, or beside its gated ones where it has none, half as many again as required. Once the tree stands, the reserves are taken out, and their leaves keep the load they were balanced for less one pin a reserve. ``make free-sinks-c`` reports the free sinks on ungated leaves by unit, with the arrival of each unit's leaves, which must lie within the clock's register arrivals. A leaf counts for the unit that owns most of its sinks.

=====================  ========  ========  ==================  =============================
unit                   required  reserves  free sinks, run 43  leaf arrival, slow (ns)
=====================  ========  ========  ==================  =============================
``u_frame_ctrl``       16        24        32 on 16 leaves     1.934 to 2.029
``u_gain_ctrl``        8         12        29 on 16 leaves     2.026 to 2.154
``u_flash_predictor``  4         6         6 on 1 leaf         1.925
``u_reg_bridge``       8         12        16 on 4 leaves      1.916 to 2.124
=====================  ========  ========  ==================  =============================

The clk_core registers arrive between 1.906 and 2.306 ns at the slow corner (mean 2.087 ns).

Enables
-------

A gate's clock pin is early by the depth of the tree below it, so its enable has the period less the uncertainty and that lead. ``make gate-enables-c`` reports every gate's enable setup slack at the slow corner and hold slack at the fast corner on the routed layout, and fails on any below zero. The tightest enables are the beat data gates at the top (``u_dv_data_gate``, one gate from the ``dv_tvalid`` port, whose input budget leaves about 1.2 ns) and the frame controller's history and look-ahead gates (about 1.9 and 2.1 ns).

Checks
------

====================  ======================================================  =====================
check                 target                                                  make target
====================  ======================================================  =====================
floorplan             stepping A's floorplan check, a die of 3.6 mm2 at most  ``check-floorplan-c``
layout targets        hold buffers under 10%, 52% utilization, trees, the     ``layout-targets-c``
                      SRAM lead
hold                  every endpoint at 60 ps                                 ``hold-margin-c``
transition            0.85 ns on sign-off's slow parasitics                   ``transition-c``
scan shift            ten clean chains                                        ``scan-shift-c``
free sinks            the table above, fanout 8 at every tree level           ``free-sinks-c``
clock gate enables    every enable's setup and hold slack, none below 0       ``gate-enables-c``
feed points           a file of stepping C's own                              ``feed-points-c``
placed netlist proof  equal to the RTL                                        ``equivalence-c``
reset, four states    no unknown control output, RTL and netlist              ``xreset``,
                                                                              ``xreset-netlist-c``
====================  ======================================================  =====================

Each check but the proof has a ``test-...`` case that must fail, and ``make own-checks-c`` runs them all with the bench in both simulators. The SRAM lead's failing case moves every SRAM clock pin onto a register leaf of the routed layout (``tests/cases/sram_late.tcl``), since stepping C's placed design already shows the macros early through the unbuffered gates. The feed points of stepping C's grid are in ``signoff/anteater_c_feed.toml``, which ``make feed-points-c`` writes from the routed DEF and the configuration includes. Between layouts ``make slack-c`` runs sign-off's slack and electrical checks into ``build/signoff/c_slack``, whose slow parasitics the transition check reads. ``make ci-c`` runs synthesis, placement, the placed netlist's proof, the floorplan check and sign-off's early checks on the placed DEF.

Release 2.1
-----------

Release 2.1 is stepping C laid out again with spare cells (specification, Spare cells). It is built by the same rules into ``build/anteater_c21`` and signed off as ``anteater_c21``. Each target ``X-c21`` is stepping C's ``X-c`` with the release's name, its folder and its placement step, so ``make place-c21`` places release 2.1 while ``make place-c`` still places release 2.0. Synthesis, floorplan and grid run release 2.0's scripts on the same RTL, and ``make frame-c21`` holds the grid stage's DEF to run 44's byte for byte (sha256 50a89a58...), so the die, core, macro places, pins, straps and feed points are release 2.0's. Sign-off's ``frozen`` check then holds the routed layout's pins, pin order, outline and TopMetal1 grid to that stage.

The placement script of stepping C sources the step named by ``SPARE_CELLS`` between global placement and the scan stitch, and only release 2.1 names one (``flow/c21/spares.tcl``, settings in ``flow/c21/settings.tcl``). The step finds each unit's registers on the clk_core root, or also those behind its gates where it has fewer than four for each group, and splits them into as many clusters as the unit has groups. Each group starts at the register nearest its cluster's centre and takes the nearest free place, on whole rows, at least 10 um from every blockage, macro and pin channel and from the corridor's blocked stretches out to the core's edge, and 8 um from the other groups. Its cells are then fixed, and the gates and ties are kept from repair. The spare flops hang on the clk_core root, so the tree builder puts them on ungated leaves beside their unit's registers, and the stitch takes them into the chains by place like every other flop.

``make spare-cells-c21`` reports the spares by unit on the routed layout. It fails when a spare cell is not where placement fixed it or has another master, when a gate input is off its tie or a gate output drives a load, when a flop's reset is not on a tie-high, its data input off a tie, its scan enable off ``scan_en`` or its scan input or output open, when a flop hangs on a gated leaf or lies more than 40 um from its unit's registers, or when its unit's flops arrive outside the clock's register arrivals at the slow corner. The tree builder clusters sinks by place, so a spare flop may share its leaf with another unit's registers; the report gives how many flops sit on a leaf that their own unit owns. ``make test-spare-cells-c21`` moves one flop by a site and takes one gate input off its tie, and the report must fail on both.

Release 2.2
-----------

Release 2.2 is release 2.1 changed in the metal and via layers alone, built into ``build/anteater_c22`` from release 2.1's routed database and signed off as ``anteater_c22``. Its function is RTL 2.2, the main line with ``eco/release_2.2.patch`` applied in ``build/release_2.2``, which changes the ID register's value (interface, ID register). Run 58 records how the value and the change were chosen.

``make id-trace-c22`` traces the ID's read-data bits on release 2.1's routed netlist back from the ports to the read multiplexer, finds the index decode and the window term by their function over random states, weighs each candidate value's spare gates and legs on sign-off's slow parasitics, and writes the chosen value's change. ``flow/c22/eco.tcl`` reaches the same head from the port, takes the first free ``a21oi_1`` and ``inv_1`` of the nearest group, clears ``dont_touch`` on those two only, cuts their ties and joins them ahead of the bit's port chain. It stops when any cell is added, removed, moved or resized. The changed netlist is proved equal to RTL 2.2 before the route (``make equivalence-eco-c22``), and release 2.1's netlist must fail that proof (``test-equivalence-c22``).

``flow/c22/route.tcl`` unwires only the changed nets, routes them incrementally on Metal1 to Metal5, runs no antenna repair and no placement, and stops on an antenna violation or a changed cell. ``flow/c22/final.tcl`` checks and extracts without placing fill, since release 2.1's fill stays. ``make netlist-changes-c22`` lists the pin connections that differ from release 2.1's routed netlist and fails on any change outside the spares, their ties and the loads they drive (failing case ``test-netlist-changes-c22``, two swapped inputs). ``make spare-cells-c22`` runs release 2.1's spare check with the used spares listed, and fails without the list.

Commands
--------

==============================  ===========================================================================
command                         what it does
==============================  ===========================================================================
``make signoff``                release 2.2: release 2.1 from synthesis to GDS, the metal change, its
                                sign-off run with ``--record``, every own check and the duty run's power
``make signoff-2.1``            release 2.1's sign-off and own checks (``make signoff-c21``)
``make signoff-2.0``            the same for release 2.0 (``make signoff-c``), in ``build/anteater_c``
``make X-c22``                  stepping C's target ``X-c`` on release 2.2's build where no rule of its
                                own stands (``pin-order-c22``, ``transition-c22`` and the rest)
``make own-checks-c22``         release 2.2's own checks, with the benches and reset runs on RTL 2.2
``make handoff-c22``            release 2.2's hand-off folder, after ``make signoff``
``make X-c21``                  stepping C's target ``X-c`` for release 2.1 (``place-c21``,
                                ``final-c21``, ``slack-c21``, ``handoff-c21`` and the rest)
``make spare-cells-c21``        release 2.1's spare cells by unit, with their leaves and free sinks
``make frame-c21``              release 2.1's floorplan and grid DEF against release 2.0's
``make spare-picture-c21``      the picture of the spare groups on the die
``make ci``                     the test command: sign-off function checks (lock, design, bench, coverage,
                                mutants) on RTL 2.0 and on RTL 1.3, the four-state reset runs and their
                                failing cases, stepping C's flow through placement, the placed netlist's
                                proof, the floorplan check and its failing case, and the early sign-off run
``make place-c groute-c``       stepping C through placement and global route, with the congestion map
``make final-c gds-c``          stepping C's tree, routing, ECO on sign-off's parasitics, fill, extraction
                                and GDS
``make slack-c``                sign-off's slack and electrical checks on stepping C, between layouts
``make own-checks-c``           stepping C's own checks: bench and four-state runs, netlist proof, pin
                                order, floorplan, layout targets, hold at 60 ps, transition target, scan
                                shift, free sinks, clock gate enables, each with its failing case
``make bench-netlist-c``        the locked bench on stepping C's synthesized and routed netlists in the
                                project's simulator
``make power-duty-c``           sign-off's power check on the duty run
``make extra-drc-c``            the kit's extra DRC rules on stepping C's GDS
``make handoff-c``              stepping C's hand-off folder, after ``make signoff``
``make handoff-records-c``      its manifest, ECO summary and timing summary into runs/handoff
``make feed-points-c``          stepping C's feed points from its routed DEF into
                                ``signoff/anteater_c_feed.toml``
``make routed-picture-c``       the picture of the routed design
``make bench``                  every bench run on the main line's RTL (release 2.0) in both simulators
==============================  ===========================================================================

``.ci/run`` runs ``make ci``.

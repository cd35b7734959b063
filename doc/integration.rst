Integration notes
=================

Anteater-FLA is delivered as a hard block, ``anteater``, for a chip that carries one HD channel. These notes say what the chip must provide and what it can rely on. Port timing and registers are in :doc:`interface`.

Clocks
------

============  ========  =========  ==================================================
port          period    frequency  domain
============  ========  =========  ==================================================
``clk_core``  7.142 ns  140 MHz    video, meters, history, sweep, interpolator, SRAMs;
                                   6.734 ns (148.5 MHz) on stepping D's 148.5 MHz grade
``clk_fab``   20 ns     50 MHz     AHB-Lite slave and registers
``clk_fs``    8 ns      125 MHz    pass-through pipeline
============  ========  =========  ==================================================

The three clocks are asynchronous to each other. The block needs no phase relation and no clock forwarding. Each clock has its own tree inside the block, and the SRAMs are clocked from an early branch of the clk_core tree. All three clocks must run during a reset of any domain.

Resets
------

Each domain has an active-low reset pin, which a two-flop synchronizer in the domain samples, so the domain's reset asserts and releases at edges of its own clock and the block's outputs change only at those edges. The chip must hold each reset low for at least its minimum length with all three clocks running. The resets can be asserted and released in any order, and no domain waits for another.

==============  ==========  ============================================================
reset           minimum     ports while the domain is in reset
==============  ==========  ============================================================
``rst_core_n``  8 clk_core  ``la_tready``, ``dv_tready`` and ``cv_tvalid`` low from the third rising clk_core edge after the assertion. Beats accepted at the first three edges are lost. An outstanding AHB table access ends with ERROR, and STATUS.READY is low.
``rst_fab_n``   8 clk_fab   From the second rising clk_fab edge after the assertion, ``ahb_hreadyout`` high, ``ahb_hresp`` low and no address phase registered, so no transfer has an effect, and ``irq`` low with the IRQ state cleared. A transfer still in its data phase then ends at the next edge with OKAY. One whose data phase ends at the first two edges completes, so the AHB master must keep a write's data valid to its end, also when it shares ``rst_fab_n``.
``rst_fs_n``    4 clk_fs    ``fso_data`` and ``fso_ctrl`` zero from the third rising clk_fs edge after the assertion.
==============  ==========  ============================================================

After each release:

- ``rst_core_n``: the core runs its initialization pass, 256 clk_core cycles (1.8 us), with both ``tready`` outputs low. The block then stays in bypass, with unity gain on the delayed stream, until software sets CTRL.ENABLE. The linearization tables and the registers survive a core reset.
- ``rst_fab_n``: the reset synchronizer holds the register bus in reset for two clk_fab cycles after ``rst_fab_n`` rises. The AHB master must not address the block before then, and the first transfer may have its address phase in the next cycle. The registers return to the reset values of the interface document, and the memories are kept.
- ``rst_fs_n``: the pass-through's input stage is released at the second rising clk_fs edge after ``rst_fs_n`` rises and its output stage at the third, and the outputs carry data again from the fourth.

Inside the block each reset pin reaches only its synchronizers, over a wire bounded by one period of its clock (7.142, 20 and 8 ns), and assertion has no hold relation to any clock. No path leads from a reset pin to an output, and the clears that leave the synchronizers reach the outputs within their output delays (``make reset-paths-d``). ``test_mode`` and ``scan_en`` must be held low in functional operation.

Video and frame store
---------------------

- A delayed beat accepted at clk_core edge t appears on ``cv_*`` from edge t + 6. The output never stalls and has no ``tready``.
- The delayed stream must return each look-ahead frame, in order, one frame later. A dropped or repeated frame is tolerated and the pairing recovers at the next frame.
- Both streams need a vertical blanking of at least 2,400 clk_core cycles (17 us) after the later of the two streams' frame ends. 1080p60 gives about 93,000.
- The pass-through bus (``fsi_*`` to ``fso_*``) crosses the block from south to north in a corridor free of macros, with two flop stages. It adds two clk_fs cycles of latency.

Registers
---------

The block is an AHB-Lite slave on clk_fab with a 16-bit address space. The register map, the memory windows and the outcome wherever two requests meet are given in :doc:`interface` (sections AHB-Lite slave, Registers and Memory windows). Only 32-bit aligned transfers are supported. ``irq`` is a level from a flop.

Power
-----

- The block's supply pins are its TopMetal1 vertical straps, VDD and VSS alternating. TopMetal2 belongs to the chip.
- The chip must run TopMetal2 straps of each net across the block at a pitch of 150 um or less, with vias down to every TopMetal1 strap of the same net that they cross. Those crossings are the block's feed points.
- The block's static drop and the chip's drop down to the feed points add up, and together they must stay within 3% of the supply at the workload's activity.

The block's drop is measured by the sign-off IR check (``signoff run --only ir``) with the feed points of the 150 um pitch as its sources, and the rest of the 3% is the chip's share. Release 3.5's block drop is 0.105% on VDD and 0.162% on VSS (run 102), on the grid of 308 VDD and 281 VSS feed points that releases 2.0 to 3.5 keep, so the chip's share is at most 2.895% on VDD and 2.838% on VSS.

Metal fill and density
----------------------

The block carries no metal fill on any layer, and the kit's density rules were not run on it. The rows hold filler cells only, which close the wells and rails and add no metal fill. The chip must fill the block's area with the chip's own fill step and run the density rules over the chip with the block in place. The kit's extra DRC rules are left out of the block's full sign-off runs at this size. They were run once on release 1.0's stepping A GDS (``signoff/anteater_extra_drc.toml``), and once on each stepping's GDS at release 1.1 (run 29). Each run gave 0 markers over 862 rules. Release 1.0's stepping B GDS was not run against them.

Test
----

Every flop is a scan flop, and the chains are stitched by placement. There are ten chains, ``scan_in[i]`` to ``scan_out[i]``:

=======  ===========  ===================================
chains   shift clock  ports
=======  ===========  ===================================
0 to 7   clk_core     ``scan_in[7:0]``, ``scan_out[7:0]``
8        clk_fab      ``scan_in[8]``, ``scan_out[8]``
9        clk_fs       ``scan_in[9]``, ``scan_out[9]``
=======  ===========  ===================================

No chain crosses a clock, so no lockup latch is needed. Shift mode holds ``scan_en`` and ``test_mode`` high with every clock at 25 MHz (40 ns), and the scan ports have 10 ns of input and output budget. ``test_mode`` takes the three resets straight from their pins, past the reset synchronizers. Clock gates are held open by ``scan_en``.

The SRAMs' BIST ports are tied off inside the wrappers and are not brought out, and ``A_DLY`` is tied high. The chip has no access to the macros' built-in test. The memory contents can be read through the AHB memory windows in bypass, and the linearization tables written, as the interface document describes.

Steppings
---------

Stepping B is a timing ECO on stepping A's routed database with the outline, pins, macros, clock tree and power grid frozen. It serves the long-life grade, whose aging margin adds to the constraints of stepping A:

===========================  ==========  ==========
constraint                   stepping A  stepping B
===========================  ==========  ==========
hold uncertainty             40 ps       60 ps
max transition               1.2 ns      0.9 ns
setup uncertainty            200 ps      200 ps
===========================  ==========  ==========

At the boundary the two steppings have the same outline, pin shapes and supply straps, so one floorplan of the chip takes either. Their abstracts differ only in the antenna figures of some pins and in the routing obstructions below TopMetal1. Their timing views and reports differ, and stepping B's pins carry the 0.9 ns transition limit, so the chip must drive stepping B's inputs within 0.9 ns. The chip must time with the views of the stepping that it carries. Stepping B's sign-off holds its pins, outline, clock tree and the TopMetal1 and TopVia1 grid, ``make frozen-b`` compares every SRAM's place and the VDD and VSS wiring on every layer with stepping A's routed DEF, and ``make equivalence-ba`` proves stepping B's netlist equal to stepping A's.

The figures below are those of release 1.0 (commit c15b345), from the sign-off runs of run 23 and the project's layout targets on the same build:

==========================================  =========================  =========================
figure                                      stepping A, run 23         stepping B, run 23
==========================================  =========================  =========================
setup WNS, func, slow / typical / fast      +0.582 / +2.014 / +2.542   +0.551 / +2.013 / +2.541 ns
hold WNS, func, slow / typical / fast       +0.215 / +0.113 / +0.048   +0.285 / +0.156 / +0.073 ns
worst transition, slow                      1.176 ns (limit 1.2)       0.801 ns (limit 0.9)
hold buffers, share of the cell area        552, 0.47%                 1,717, 1.28%
SRAM clock lead, slow / fast                1.068 / 0.455 ns           1.065 / 0.454 ns
clk_core insertion, slow mean, and skew     2.034 ns, 0.329 ns         the same tree
cells added / moved / resized by the ECO    .                          1,270 / 36 / 141
==========================================  =========================  =========================

Stepping A's hold WNS is taken at 40 ps of uncertainty and stepping B's at 60 ps. The SRAM clock lead meets the 0.90 ns (slow) and 0.42 ns (fast) that the specification derives in both steppings.

Release 1.1
-----------

Release 1.1 is a functional ECO of both steppings on release 1.0's routed databases. It keeps the first cell's corner registers of the interpolator equal to word 0 of gain banks 0 and 1, so a delayed frame that follows the previous one with 4 or fewer idle cycles, or follows an early close, takes the right gains in its first cell (:doc:`interface`, Release 1.1). Ports, registers, latency and the blanking rule are unchanged, and software needs no change.

The change adds 134 cells in ``gain_interp`` and 134 repair cells (25 of them hold buffers), and moves 53 of release 1.0's 55,062 instances. It adds no register, so the scan chains keep release 1.0's order and length. The outline, pin shapes and order, SRAM places, clock tree and power grid are release 1.0's: sign-off's frozen check holds ports, pins, pin order, outline, clock tree, TopMetal1 and TopVia1, and ``make frozen-a11`` compares the SRAMs and the VDD and VSS wiring on every layer. Stepping B at 1.1 is stepping B's timing ECO, unchanged, on stepping A at 1.1.

==========================================  =========================  =========================
figure, release 1.1                         stepping A                 stepping B
==========================================  =========================  =========================
setup WNS, func, slow / typical / fast      +0.583 / +2.015 / +2.542   +0.614 / +2.015 / +2.542 ns
hold WNS, func, slow / typical / fast       +0.215 / +0.117 / +0.056   +0.286 / +0.156 / +0.074 ns
output ports, setup / hold WNS, slow        +1.926 / +0.411 ns         +1.922 / +0.391 ns
worst transition, slow                      1.176 ns (limit 1.2)       0.802 ns (limit 0.9)
hold buffers, share of the cell area        577, 0.50%                 1,618, 1.22%
SRAM clock lead, slow / fast                1.066 / 0.454 ns           1.066 / 0.454 ns
static IR drop, VDD / VSS                   0.088% / 0.111%            0.092% / 0.111%
cells added / moved / resized by the ECO    268 / 53 / 69              1,154 / 38 / 126
==========================================  =========================  =========================

The boundary timing moved by at most 0.04 ns against release 1.0, because the rerouted nets change the coupling on their neighbours: the worst output hold of stepping A at the fast corner reads +0.141 ns against +0.126 ns, and the worst input hold +0.056 ns against +0.048 ns. The abstract keeps its pins and outline, and its obstructions below TopMetal1 follow the rerouted wires. The chip must take release 1.1's netlist, GDS, abstract, timing views and parasitics, time the block's pins again with the new views, and run its DRC and LVS again with the new GDS. Its floorplan, supply straps, feed points and IR budget stay as for release 1.0.

Release 1.2
-----------

Release 1.2 is a functional ECO of both steppings on release 1.1's routed databases. It changes the frame controller only: a source shorter than ACTIVE_HEIGHT now gives a defined outcome (:doc:`interface`, Release 1.2). Every delayed frame of such an episode carries the gains of the last sweep before it, EVENTS counts one late sweep for every frame from the first, and correct pairing returns at the second look-ahead frame after ACTIVE is written with the source's height. Ports, registers, latency and the blanking rule are unchanged.

The change adds 128 cells and one register in ``frame_ctrl``, 8 repair cells, and removes the 41 cells of the old late-count and sweep-start logic. It moves none of release 1.1's 55,330 instances. The register (``u_frame_ctrl.closed_early_q``) is a scan flop on clock leaf ``clknet_leaf_151_clk_core`` and sits in chain 3, which grows from 1,090 to 1,091 flops. The tree's cells and places are unchanged. The outline, pin shapes and order, SRAM places and power grid are release 1.1's: sign-off's frozen check holds ports, pins, pin order, outline, clock tree (the new sink aside), TopMetal1 and TopVia1, and ``make frozen-a12`` compares the SRAMs and the VDD and VSS wiring on every layer. Stepping B at 1.2 is stepping B's timing ECO, unchanged, on stepping A at 1.2.

==========================================  =========================  =========================
figure, release 1.2 (run 32)                stepping A                 stepping B
==========================================  =========================  =========================
setup WNS, func, slow / typical / fast      +0.559 / +2.014 / +2.542   +0.627 / +2.014 / +2.542 ns
hold WNS, func, slow / typical / fast       +0.214 / +0.118 / +0.056   +0.285 / +0.156 / +0.073 ns
output ports, setup / hold WNS, slow        +1.926 / +0.411 ns         +1.925 / +0.391 ns
worst transition, slow                      1.176 ns (limit 1.2)       0.897 ns (limit 0.9)
hold buffers, share of the cell area        577, 0.50%                 1,618, 1.22%
static IR drop, VDD / VSS                   0.088% / 0.111%            0.092% / 0.111%
cells added / removed / moved / resized     136 / 41 / 0 / 8           1,168 / 0 / 39 / 125
==========================================  =========================  =========================

The boundary timing moved by at most 0.003 ns against release 1.1 (stepping B's output setup at the slow corner, +1.925 against +1.922 ns), and the worst input and output hold at the fast corner are release 1.1's. Stepping A's worst setup path is now in the new logic (``la_user_q[1]`` to ``u_frame_ctrl.late_count_q[5]``), 0.024 ns below release 1.1's. Stepping B's worst transition reads 0.897 ns against 0.802 ns at 1.1, within its 0.9 ns limit. The chip must take release 1.2's netlist, GDS, abstract, timing views and parasitics, time the block's pins again with the new views, and run its DRC and LVS again with the new GDS. The scan chain list changes (chain 3 is one flop longer), so the chip's test patterns for the block must be made again. Its floorplan, supply straps, feed points and IR budget stay as for release 1.0.

Release 1.3
-----------

Release 1.3 is a functional ECO of stepping A on release 1.2's routed database, with stepping B's timing ECO run again on it. It changes the frame controller's late-sweep count only (:doc:`interface`, Release 1.3). Each delayed frame now counts one late sweep when it is not corrected with its own look-ahead frame's sweep, whatever the cause, and the count is decided once per frame. The corrected video, ports, registers, latency and the blanking rule are unchanged.

The change adds 377 cells and eleven registers in ``frame_ctrl`` and 208 repair cells, and removes the 77 cells of the old late-count logic. It moves none of release 1.2's 55,425 instances. The new registers are scan flops on clock leaves ``clknet_leaf_0_clk_core``, ``clknet_leaf_1_clk_core`` and ``clknet_leaf_2_clk_core``, three of the few clk_core leaves with fewer than 8 sinks, and sit in chain 4, which grows from 1,088 to 1,099 flops. The tree's cells and places are unchanged. The outline, pin shapes and order, SRAM places and power grid are release 1.2's: sign-off's frozen check holds ports, pins, pin order, outline, clock tree (the eleven new sinks aside), TopMetal1 and TopVia1, and ``make frozen-a13`` compares the SRAMs and the VDD and VSS wiring on every layer. Stepping B at 1.3 is stepping B's timing ECO on stepping A at 1.3 (``flow/eco_b13.tcl``), with a transition repair on the routed layout that holds its worst transition at 0.85 ns or less.

==========================================  =========================  =========================
figure, release 1.3 (run 37)                stepping A                 stepping B
==========================================  =========================  =========================
setup WNS, func, slow / typical / fast      +0.262 / +2.012 / +2.540   +0.279 / +2.011 / +2.540 ns
hold WNS, func, slow / typical / fast       +0.216 / +0.120 / +0.058   +0.300 / +0.180 / +0.098 ns
output ports, setup / hold WNS, slow        +1.926 / +0.411 ns         +1.926 / +0.391 ns
worst transition, slow                      1.176 ns (limit 1.2)       0.771 ns (limit 0.9, target 0.85)
hold buffers, share of the cell area        577, 0.50%                 1,445, 1.09%
static IR drop, VDD / VSS                   0.088% / 0.112%            0.092% / 0.111%
cells added / removed / moved / resized     585 / 77 / 0 / 0           995 / 0 / 40 / 115
==========================================  =========================  =========================

The boundary timing moved by at most 0.002 ns against release 1.2: the output ports' setup and hold at the slow corner read as in release 1.2 (stepping B's output setup +1.926 against +1.925 ns), and the worst input hold at the fast corner of stepping A reads +0.058 against +0.056 ns. Stepping A's worst setup path is still in the late-count logic (``la_user_q[1]`` to ``u_frame_ctrl.late_count_q[7]``), 0.297 ns below release 1.2's worst. Stepping B's worst transition reads 0.771 ns against 0.897 ns at 1.2. The chip must take release 1.3's netlist, GDS, abstract, timing views and parasitics, time the block's pins again with the new views, and run its DRC and LVS again with the new GDS. The scan chain list changes (chain 4 is eleven flops longer), so the chip's test patterns for the block must be made again. Its floorplan, supply straps, feed points and IR budget stay as for release 1.0. Software must read EVENTS[15:8] with release 1.3's meaning, below.

Software
~~~~~~~~

IRQ_STATUS[1] (late sweep) is set with the configuration copy that brings a changed late count. From release 1.3 EVENTS[15:8] counts every delayed frame that was not corrected with its own look-ahead frame's sweep, one per frame. A late sweep now and then follows a blanking shorter than VBLANK_MIN, or a frame in which ENABLE changed, and needs no action. A frame that the frame store drops is not counted, and one that it repeats in place of the next is corrected with the next frame's gains and not counted, since the block cannot see either. A frame store whose delay grows by a frame makes every later frame count until the streams realign. When EVENTS[15:8] grows by one on every frame, the source is shorter than ACTIVE_HEIGHT (on one stream or both), or the frame store does not return every frame one frame later:

- Measure the source's height (the frame store or the video receiver knows it) and write it into ACTIVE, with TILE if the tile grid must change. The copy takes effect at the second look-ahead frame after the write, and pairing returns there, or at the third when only the delayed stream is short and its SOFs come before the look-ahead SOFs.
- Clear IRQ_STATUS[1] and read EVENTS again after two frames, or three in that case. If the count still grows, the frame store is at fault, and the correction should be turned off (ENABLE cleared) until it is fixed, since the gains then stay those of the last sweep before the fault.

During a short-source episode the block attenuates with the gains that it held when the source fell short, and measures no new flash, so the correction is stale until ACTIVE is right.

Release 2.0 (stepping C)
------------------------

Release 2.0 is a new full-mask revision, laid out by the full flow from RTL with clock gates on most register banks (:doc:`spec`, Clock gating). Its function, ports, registers, latency and blanking rule are release 1.3's, and software needs no change. The one change that a port shows is ``cv_tdata`` while ``cv_tvalid`` is low, which now holds the last corrected beat (:doc:`interface`, Video ports). One layout meets stepping B's constraints (60 ps of hold uncertainty at every corner, 0.9 ns of transition), so the same block serves the base grade and the long-life grade, and the chip needs no second floorplan.

The outline is new, and smaller: the die is 2144.16 x 1655.64 um (3,549,957 um2) against 2152.32 x 1659.42 um. The macro rows, the corridor, and the edge, layer and order of every signal pin are stepping A's. West and east pins keep their place in the band between the macro stacks as a share of its length, and south and north pins keep their offset in the corridor, whose west edge lies 3.84 um further west. The exact pin places are in the hand-off's abstract and DEF, and ``flow/c/pin_order.txt`` lists the order. The supply straps follow the new outline, so the feed points are new too: 308 for VDD and 281 for VSS at the 150 um pitch (``signoff/anteater_c_feed.toml``), with a block drop of 0.094% and 0.131% in release 2.0 (Power above gives the current release's).

The scan chains are stitched anew, ten chains over 9,892 flops (1,088 to 1,094 flops on clk_core, 867 on clk_fab and 290 on clk_fs), so the chip's test patterns for the block must be made again from the hand-off's chain list. Every clock gate takes ``scan_en`` on its test enable and is open in shift. In capture the gates follow their enables, which the pattern generator must model from the netlist.

==========================================  ============================================  ==============================
figure                                      stepping C, run 44                            stepping B 1.3, run 37
==========================================  ============================================  ==============================
setup WNS, func, slow / typical / fast      +0.179 / +2.138 / +2.572 ns                   +0.279 / +2.011 / +2.540 ns
hold WNS at 60 ps, slow / typical / fast    +0.299 / +0.168 / +0.090 ns                   +0.300 / +0.180 / +0.098 ns
output ports, setup / hold WNS, slow        +1.792 / +0.407 ns                            +1.926 / +0.391 ns
worst transition, slow                      0.692 ns (limit 0.9, target 0.85)             0.771 ns
hold buffers, share of the cell area        1,452, 1.09%                                  1,445, 1.09%
SRAM clock lead, slow / fast                1.079 / 0.459 ns                              1.087 / 0.477 ns
static IR drop, VDD / VSS                   0.094% / 0.131%                               0.092% / 0.111%
power, workload / duty run, typical         37.63 / 25.04 mW                              83.85 mW (A 1.3: 83.80 / 76.30)
==========================================  ============================================  ==============================

The chip must take release 2.0's netlist, GDS, abstract, timing views at three corners, parasitics and chain list, place the new outline, route to the pins in their new places, connect the new feed points, time the block's pins with the new views, and run its DRC and LVS with the new GDS. ``make handoff-c`` builds the folder in ``build/anteater_c/handoff``, with ``scan_chains.txt`` and the ECO stage's summary beside the files below.

Release 2.1 (stepping C with spare cells)
-----------------------------------------

Release 2.1 is stepping C laid out again with 42 groups of spare cells, so that a later fix can be made in the metal and via layers alone (:doc:`spec`, Spare cells). Its function, RTL, ports, registers and timing model are release 2.0's, and software needs no change. The die, core, macro places, pins, TopMetal1 straps and feed points are release 2.0's: the floorplan and grid stage gives release 2.0's DEF byte for byte, and sign-off's frozen check holds the routed layout's pins, pin order, outline and TopMetal1 grid to it. The chip therefore keeps release 2.0's place, routes and supply connections for the block.

=====================  ======  =====  =====  =========
unit                   groups  flops  gates  area, um2
=====================  ======  =====  =====  =========
``u_frame_ctrl``       9       16     216    3,416.5
``u_gain_ctrl``        9       8      216    2,901.2
``u_flash_predictor``  9       4      216    2,618.2
``u_reg_bridge``       9       8      216    2,901.2
pixel path, six units  1 each  2      24     393.7 each
=====================  ======  =====  =====  =========

==========================================  ============================================  ==============================
figure                                      release 2.1, run 51                           release 2.0, run 44
==========================================  ============================================  ==============================
setup WNS, func, slow / typical / fast      +0.447 / +2.184 / +2.633 ns                   +0.179 / +2.138 / +2.572 ns
hold WNS at 60 ps, slow / typical / fast    +0.303 / +0.173 / +0.087 ns                   +0.299 / +0.168 / +0.090 ns
output ports, setup / hold WNS, slow        +2.100 / +0.387 ns                            +1.792 / +0.407 ns
worst transition, slow                      0.719 ns (limit 0.9, target 0.85)             0.692 ns
static IR drop, VDD / VSS                   0.109% / 0.192%                               0.094% / 0.131%
power, workload / duty run, typical         38.18 / 25.61 mW                              37.63 / 25.04 mW
scan chains                                 10 chains, 9,940 flops                        10 chains, 9,892 flops
==========================================  ============================================  ==============================

Each group holds six NAND2, four NOR2, four inverters, two each of A21OI, A22OI, O21AI and XNOR2, one MUX2 and one BUF2, its spare flops (``sg13g2_sdfrbpq_1``) and its ties. The spare flops are in the scan chains, so the chain list is new and the chip's patterns must be made again, and they sit on ungated clk_core leaves among their unit's registers.

A later fix is made on release 2.1's routed database. It rewires spare inputs and outputs, ties and existing nets in the metal and via layers, and adds, moves or resizes no cell, fill included. Sign-off judges it with its frozen check against release 2.1's routed DEF, with the base layers, clock tree, pins, pin order and outline kept. The chip then takes the new metal and via masks, netlist, parasitics, timing views and chain list, and runs its DRC and LVS again with the new GDS.

Release 2.2 (stepping C, metal revision 1)
------------------------------------------

Release 2.2 is release 2.1 changed in the metal and via layers alone, and is stepping C's first metal revision. Its only change of function is the ID register, which reads ``0x464C_4301`` and gains its fields (:doc:`interface`, ID register). A driver that must tell stepping C from earlier dies reads ID and takes ``0x464C_4101`` as one of releases 1.0 to 2.1.

The change joins two spare gates of ``u_reg_bridge`` group 6 (an ``a21oi_1`` and an ``inv_1``) ahead of the port chain of ``ahb_hrdata[9]``. Their ties are cut, and no cell is added, removed, moved or resized, fill included. The router rewired the changed nets and moved the wires of three neighbours (10 nets rerouted by sign-off's count).

The chip keeps, from release 2.1:

- the die, core, macro places, cell places and fill, so the base-layer masks are unchanged;
- the pin shapes and places, and the pin order;
- the TopMetal1 grid and its feed points;
- the clock tree's cells and sinks, and the scan chains and their order.

The chip must take again:

- the GDS and the metal and via masks below TopMetal1;
- the routed netlist, with the two spares joined;
- the parasitics at every corner;
- the abstract, whose routing obstructions below TopMetal1 follow the wires;
- the timing views at every corner, since the arcs from clk_fab to ``ahb_hrdata`` move with the change (``ahb_hrdata[9]`` has two more gates on its path);
- DRC and LVS of the chip with the new GDS.

The scan chains are release 2.1's, but the patterns must be made again on the new netlist, because the spare gates now observe and drive functional nets.

==========================================  ============================================  ==============================
figure                                      release 2.2, run 60                           release 2.1, run 51
==========================================  ============================================  ==============================
setup WNS, func, slow / typical / fast      +0.447 / +2.184 / +2.633 ns                   +0.447 / +2.184 / +2.633 ns
hold WNS at 60 ps, slow / typical / fast    +0.303 / +0.173 / +0.087 ns                   +0.303 / +0.173 / +0.087 ns
output ports, setup / hold WNS, slow        +2.100 / +0.387 ns                            +2.100 / +0.387 ns
``ahb_hrdata[9]``, setup / hold, slow       +5.380 / +1.819 ns                            +6.051 / +1.397 ns (run 63)
worst transition, slow                      0.719 ns (limit 0.9, target 0.85)             0.719 ns
static IR drop, VDD / VSS                   0.109% / 0.192%                               0.109% / 0.192%
power, workload run, typical                38.18 mW                                      38.18 mW
frozen against release 2.1                  0 cells changed, 10 nets rerouted             not applicable
==========================================  ============================================  ==============================

``ahb_hrdata[9]`` lost 0.67 ns of setup slack and is now the slowest read-data bit at the slow corner (the next is ``ahb_hrdata[13]`` at +5.806 ns), with 5.4 ns to spare in its 9 ns budget.

Release 3.0 (stepping D)
------------------------

Release 3.0 is stepping D, new base layers in stepping C's outline. Its function is release 2.2's, and its ID reads ``0x464C_4400`` (stepping D, metal revision 0), whose metal revision field comes from tie cells so that a later metal revision moves a connection (:doc:`interface`, ID register). clk_core runs at 148.5 MHz, the 1080p60 pixel rate, so the chip can clock the block from its HD video clock. The same die serves the 140 MHz parts. The port delays keep their values in ns, so the block's share of each clk_core port path is 0.408 ns shorter at 148.5 MHz, and clk_fab and clk_fs keep their periods.

The chip keeps, from release 2.2:

- the die outline and the core;
- the pin shapes, places and order, on the same edges;
- the TopMetal1 grid and its feed points (``signoff/anteater_c_feed.toml``).

Sign-off's frozen check holds these against release 2.2's routed DEF. The chip must take again:

- every mask, since the base layers are new, and the GDS;
- the routed netlist, the abstract and the parasitics at every corner;
- the timing views, with the 148.5 MHz constraints and reports and the 140 MHz ones in ``grade_140`` of the hand-off folder, both from the same layout;
- the scan chains, whose order is new and whose chains 8 (clk_fab) and 9 (clk_fs) now also hold spare flops, and the test patterns;
- DRC and LVS of the chip with the new GDS;
- a driver that reads ``0x464C_4400`` as stepping D.

The chip's constraints for the block at 148.5 MHz are ``constraints/func_d.sdc`` and ``shift_d.sdc``. At 140 MHz stepping C's ``func_b.sdc`` and ``shift_b.sdc`` apply to the same layout.

==========================================  ==============================  ==============================
figure, sign-off unless named               release 3.0 at 148.5 MHz,       release 2.2 at 140 MHz,
                                            run 69                          run 68
==========================================  ==============================  ==============================
setup WNS, func, slow / typical / fast      +0.404 / +1.722 / +2.230 ns     +0.447 / +2.184 / +2.633 ns
hold WNS at 60 ps, slow / typical / fast    +0.254 / +0.151 / +0.076 ns     +0.303 / +0.173 / +0.087 ns
output ports, setup / hold WNS, slow        +1.375 / +0.431 ns              +2.100 / +0.387 ns
worst transition, slow                      0.688 ns                        0.719 ns
static IR drop, VDD / VSS                   0.118% / 0.196%                 0.109% / 0.192%
power, workload run, typical                42.83 mW                        38.18 mW
frozen against release 2.2                  pins, pin order, outline,       not applicable
                                            TopMetal1, TopVia1: 0 changes
==========================================  ==============================  ==============================

At 140 MHz the same layout, timed with stepping C's functional constraints in the hand-off's 140 MHz session, has +0.812 / +2.138 / +2.645 ns of setup at the slow, typical and fast corners, and the same hold slack. The timing views that the 140 MHz session writes in ``grade_140`` equal those at 148.5 MHz byte for byte at every corner, because a view holds the block's arcs and not the period. The chip's own constraints set the grade, and the reports in ``grade_140/reports`` give the slack at 140 MHz.

Release 3.0's folder is built by ``make handoff-d`` into ``build/anteater_d/handoff`` from make signoff's run. It adds ``grade_140`` with the 140 MHz constraints, timing views and reports, and carries the spare cell list, the patch and the metal revision script in ``eco/``.

Release 3.1 (stepping D again)
------------------------------

Release 3.1 is stepping D laid out again from release 3.0's RTL and constraints, with 80 ps of extra hold margin into the SRAMs in place of 100, so that the layout fits the layout check's area budget (53.9% against release 3.0's 54.1%). Release 3.0 did not meet that target, and its layout is not to be taken. ``anteater_d`` gives SIGNOFF PASS on release 3.1 with every own check and ``--release`` passing. One item of the plan stays open, a global route without overflow before detailed routing (``signoff/pending``), so stepping D is not counted as signed off; detailed routing of release 3.1 ended with no violation and sign-off's DRC and LVS are clean.

The chip keeps, from release 3.0 and release 2.2 alike, the die outline, core, pin shapes, places and order, the TopMetal1 grid and its feed points, the ID ``0x464C_4400``, the function and the constraints (``constraints/func_d.sdc`` and ``shift_d.sdc`` at 148.5 MHz, ``func_b.sdc`` and ``shift_b.sdc`` at 140 MHz). Sign-off's frozen check holds the pins, pin order, outline, TopMetal1 and TopVia1 against release 2.2's routed DEF with 0 changes. The chip must take again, against release 3.0:

- the GDS and every base-layer mask, since cells moved and 585 hold buffers went;
- the routed netlist, the abstract (its pins are unchanged, its antenna figures and obstructions are not) and the parasitics at every corner;
- the timing views and reports at both grades;
- the scan chains and the test patterns: the chains' heads, ends and lengths are release 3.0's, but their order differs in a few places (8,636 of release 3.0's 8,693 direct links from one scan flop to the next are kept);
- DRC and LVS of the chip with the new GDS.

==========================================  ==============================  ==============================
figure, sign-off unless named               release 3.1 at 148.5 MHz,       release 3.0 at 148.5 MHz,
                                            run 75                          run 69
==========================================  ==============================  ==============================
setup WNS, func, slow / typical / fast      +0.320 / +1.709 / +2.218 ns     +0.404 / +1.722 / +2.230 ns
the same at 140 MHz, hand-off reports       +0.726 / +2.119 / +2.622 ns     +0.812 / +2.138 / +2.645 ns
hold WNS at 60 ps, slow / typical / fast    +0.260 / +0.148 / +0.068 ns     +0.254 / +0.151 / +0.076 ns
output ports, setup / hold WNS, slow        +1.335 / +0.448 ns              +1.375 / +0.431 ns
worst transition, slow                      0.712 ns                        0.688 ns
static IR drop, VDD / VSS                   0.119% / 0.198%                 0.118% / 0.196%
power, workload run, typical                42.83 mW                        42.83 mW
==========================================  ==============================  ==============================

The worst hold at the block's edge is now an input of the pass-through (``fsi_data[74]``, +0.068 ns at the fast corner), and the chip's delay on that input must not fall below the constraints' minimum input delay. As in release 3.0, the 140 MHz timing views in ``grade_140`` equal the 148.5 MHz ones byte for byte at every corner. Release 3.1's folder is built by ``make handoff-d`` from run 75's sign-off; its manifest names commit 5f0c3ad, whose only changes against 0ca6152 are the emptied pending list and the spare check's room report, and the GDS and DEF that sign-off read (sha256 9080d00d... and 5e650bf0...).

Release 3.2 (stepping D, function mended)
------------------------------------------

Release 3.2 is stepping D with seven causes in its function mended (Releases, Release 3.2), laid out again. ``anteater_d`` gives SIGNOFF PASS on it with every own check passing. The plan's global route without overflow is still not reached (1 gcell one track into the reserve, ``signoff/pending``), so stepping D is not counted as signed off; detailed routing ended with no violation and sign-off's DRC and LVS are clean. Releases 3.0 and 3.1 are not to be taken.

The chip keeps the die outline, core, pin shapes, places and order, the TopMetal1 grid and its feed points, the ID ``0x464C_4400`` and the constraints' budgets (``constraints/func_d.sdc`` changes only in its comments). Sign-off's frozen check holds the pins, pin order, outline, TopMetal1 and TopVia1 against release 2.2's routed DEF with 0 changes. The chip must take again, against release 3.1:

- the GDS and every base-layer mask, the routed netlist, the abstract and the parasitics at every corner;
- the timing views and reports at both grades;
- the scan chains and the test patterns;
- the reset behaviour at the ports (Resets above): the ready outputs and ``cv_tvalid`` fall at the third clk_core edge after ``rst_core_n``, ``fso_*`` clear at the third clk_fs edge, and the AHB slave takes ``rst_fab_n`` at the second clk_fab edge;
- WINDOW's reset value 0x0000_073C (FLASH_LIMIT 7): software that wrote FLASH_LIMIT 6 for BT.1702 should write 7, or leave the reset value;
- DRC and LVS of the chip with the new GDS.

==========================================  ==============================  ==============================
figure, sign-off unless named               release 3.2 at 148.5 MHz,       release 3.1 at 148.5 MHz,
                                            run 81                          run 75
==========================================  ==============================  ==============================
setup WNS, func, slow / typical / fast      +0.409 / +1.731 / +2.158 ns     +0.320 / +1.709 / +2.218 ns
the same at 140 MHz, hand-off reports       +0.817 / +2.139 / +2.565 ns     +0.726 / +2.119 / +2.622 ns
hold WNS at 60 ps, slow / typical / fast    +0.265 / +0.155 / +0.077 ns     +0.260 / +0.148 / +0.068 ns
output ports, setup / hold WNS, slow        +1.826 / +0.467 ns              +1.335 / +0.448 ns
worst transition, slow                      0.740 ns                        0.712 ns
static IR drop, VDD / VSS                   0.109% / 0.179%                 0.119% / 0.198%
power, workload run, typical                43.36 mW                        42.83 mW
==========================================  ==============================  ==============================

The worst hold at the block's edge is an input of the pass-through (``fsi_ctrl[6]``, +0.077 ns at the fast corner), and the chip's delay on that input must not fall below the constraints' minimum input delay. The clears that the reset synchronizers drive reach ``fso_*`` with +0.408 ns and the AHB outputs with +2.620 ns to spare within their output delays at the slow corner (``make reset-paths-d``). The 140 MHz timing views in ``grade_140`` equal the 148.5 MHz ones byte for byte at every corner. Release 3.2's folder is built by ``make handoff-d`` from run 81's sign-off; its manifest names commit a758f08, with the record's ``runs/signoff.csv`` and the layout picture changed in that checkout, and the GDS and DEF that sign-off read (sha256 71dd0445... and 3767df09...).

Release 3.3 (stepping D, two more mends)
----------------------------------------

Release 3.3 is stepping D with two more causes in its function mended (Releases, Release 3.3), laid out again. ``anteater_d`` gives SIGNOFF PASS on it with every own check passing. The plan's global route without overflow is still not reached (4 gcells one track into the reserve, ``signoff/pending``), so stepping D is not counted as signed off; detailed routing ended with no violation and sign-off's DRC and LVS are clean. Releases 3.0 to 3.2 are not to be taken.

The chip keeps the die outline, core, pin shapes, places and order, the TopMetal1 grid and its feed points, the ID ``0x464C_4400``, the constraints' budgets and release 3.2's reset behaviour at the ports. Sign-off's frozen check holds the pins, pin order, outline, TopMetal1 and TopVia1 against release 2.2's routed DEF with 0 changes. The chip must take again, against release 3.2:

- the GDS and every base-layer mask, the routed netlist, the abstract and the parasitics at every corner;
- the timing views and reports at both grades;
- the scan chains and the test patterns;
- software that reads the history through the windows: bits 47:45 of word A now hold the writing frame's epoch;
- DRC and LVS of the chip with the new GDS.

==========================================  ==============================  ==============================
figure, sign-off unless named               release 3.3 at 148.5 MHz,       release 3.2 at 148.5 MHz,
                                            run 90                          run 81
==========================================  ==============================  ==============================
setup WNS, func, slow / typical / fast      +0.214 / +1.752 / +2.208 ns     +0.409 / +1.731 / +2.158 ns
the same at 140 MHz, hand-off reports       +0.622 / +2.162 / +2.616 ns     +0.817 / +2.139 / +2.565 ns
hold WNS at 60 ps, slow / typical / fast    +0.211 / +0.134 / +0.070 ns     +0.265 / +0.155 / +0.077 ns
output ports, setup / hold WNS, slow        +1.368 / +0.407 ns              +1.826 / +0.467 ns
worst transition, slow                      0.734 ns                        0.740 ns
static IR drop, VDD / VSS                   0.113% / 0.172%                 0.109% / 0.179%
power, workload run, typical                43.66 mW                        43.36 mW
==========================================  ==============================  ==============================

The worst hold at the block's edge is an input of the register bus (``ahb_hwdata[31]``, +0.070 ns at the fast corner), and the chip's delay on that input must not fall below the constraints' minimum input delay. The clears that the reset synchronizers drive reach ``fso_*`` with +0.271 ns and the AHB outputs with +2.400 ns to spare within their output delays at the slow corner (``make reset-paths-d``). The 140 MHz timing views in ``grade_140`` equal the 148.5 MHz ones byte for byte at every corner. Release 3.3's folder is built by ``make handoff-d`` from run 90's sign-off, and its manifest names the GDS and DEF that sign-off read (sha256 32148a74... and d0495e17...).

Release 3.4 (stepping D, one more mend)
---------------------------------------

Release 3.4 is stepping D with one more cause in its function mended (Releases, Release 3.4), laid out again. ``anteater_d`` gives SIGNOFF PASS on it with every own check passing. The plan's global route without overflow is still not reached (3 gcells one track into the reserve, ``signoff/pending``), so stepping D is not counted as signed off; detailed routing ended with no violation and sign-off's DRC and LVS are clean. Releases 3.0 to 3.3 are not to be taken.

The chip keeps the die outline, core, pin shapes, places and order, the TopMetal1 grid and its feed points, the ID ``0x464C_4400``, the constraints' budgets, and release 3.3's ports, registers and history words. Sign-off's frozen check holds the pins, pin order, outline, TopMetal1 and TopVia1 against release 2.2's routed DEF with 0 changes. The chip must take again, against release 3.3:

- the GDS and every base-layer mask, the routed netlist, the abstract and the parasitics at every corner;
- the timing views and reports at both grades;
- the scan chains and the test patterns;
- DRC and LVS of the chip with the new GDS.

==========================================  ==============================  ==============================
figure, sign-off unless named               release 3.4 at 148.5 MHz,       release 3.3 at 148.5 MHz,
                                            run 97                          run 90
==========================================  ==============================  ==============================
setup WNS, func, slow / typical / fast      +0.095 / +1.768 / +2.187 ns     +0.214 / +1.752 / +2.208 ns
the same at 140 MHz, hand-off reports       +0.503 / +2.178 / +2.595 ns     +0.622 / +2.162 / +2.616 ns
hold WNS at 60 ps, slow / typical / fast    +0.216 / +0.133 / +0.057 ns     +0.211 / +0.134 / +0.070 ns
output ports, setup / hold WNS, slow        +1.729 / +0.393 ns              +1.368 / +0.407 ns
worst transition, slow                      0.686 ns                        0.734 ns
static IR drop, VDD / VSS                   0.099% / 0.191%                 0.113% / 0.172%
power, workload run, typical                43.34 mW                        43.66 mW
==========================================  ==============================  ==============================

The worst hold at the block's edge is an input of the pass-through (``fsi_data[74]``, +0.057 ns at the fast corner), and the chip's delay on that input must not fall below the constraints' minimum input delay. The clears that the reset synchronizers drive reach ``fso_*`` with +0.196 ns and the AHB outputs with +1.348 ns to spare within their output delays at the slow corner (``make reset-paths-d``). The 140 MHz timing views in ``grade_140`` equal the 148.5 MHz ones byte for byte at every corner. Release 3.4's folder is built by ``make handoff-d`` from run 97's sign-off, and its manifest names the GDS and DEF that sign-off read (sha256 5abcfba1... and 592931b5...).

Release 3.5 (stepping D, one more mend)
---------------------------------------

Release 3.5 is stepping D with one more cause in its function mended (Releases, Release 3.5), laid out again. ``anteater_d`` gives SIGNOFF PASS on it with every own check passing. The plan's global route without overflow is still not reached (2 gcells one track into the reserve, ``signoff/pending``), so stepping D is not counted as signed off; detailed routing ended with no violation and sign-off's DRC and LVS are clean. Releases 3.0 to 3.4 are not to be taken.

The chip keeps the die outline, core, pin shapes, places and order, the TopMetal1 grid and its feed points, the ID ``0x464C_4400``, the constraints' budgets, and release 3.4's ports, registers and history words. Sign-off's frozen check holds the pins, pin order, outline, TopMetal1 and TopVia1 against release 2.2's routed DEF with 0 changes. The chip must take again, against release 3.4:

- the GDS and every base-layer mask, the routed netlist, the abstract and the parasitics at every corner;
- the timing views and reports at both grades;
- the scan chains and the test patterns;
- DRC and LVS of the chip with the new GDS.

==========================================  ==============================  ==============================
figure, sign-off unless named               release 3.5 at 148.5 MHz,       release 3.4 at 148.5 MHz,
                                            run 102                         run 97
==========================================  ==============================  ==============================
setup WNS, func, slow / typical / fast      +0.219 / +1.768 / +2.205 ns     +0.095 / +1.768 / +2.187 ns
the same at 140 MHz, hand-off reports       +0.627 / +2.177 / +2.612 ns     +0.503 / +2.178 / +2.595 ns
hold WNS at 60 ps, slow / typical / fast    +0.171 / +0.119 / +0.063 ns     +0.216 / +0.133 / +0.057 ns
output ports, setup / hold WNS, slow        +2.070 / +0.446 ns              +1.729 / +0.393 ns
worst transition, slow                      0.708 ns                        0.686 ns
static IR drop, VDD / VSS                   0.105% / 0.162%                 0.099% / 0.191%
power, workload run, typical                43.2 mW                         43.34 mW
==========================================  ==============================  ==============================

The worst hold at the block's edge is an input of the pass-through (``fsi_data[87]``, +0.063 ns at the fast corner), and the chip's delay on that input must not fall below the constraints' minimum input delay. The clears that the reset synchronizers drive reach ``fso_*`` with +0.183 ns and the AHB outputs with +2.603 ns to spare within their output delays at the slow corner (``make reset-paths-d``). The 140 MHz timing views in ``grade_140`` equal the 148.5 MHz ones byte for byte at every corner. Release 3.5's folder is built by ``make handoff-d`` from run 102's sign-off, and its manifest names the GDS and DEF that sign-off read (sha256 4ee0bb99... and a1ae88e8...).

Hand-off folder
---------------

Release 2.2's folder is built by ``make handoff-c22`` into ``build/anteater_c22/handoff`` from make signoff's run, and carries the patch, the change's scripts, its plan and trace, and the netlist changes in ``eco/``. ``make handoff`` builds the folder of stepping A in ``build/anteater/handoff``, and ``make handoff-b`` that of stepping B in ``build/anteater_b/handoff``. Both are run after ``make signoff``, since each takes the parasitics from its stepping's sign-off run (``build/signoff/anteater_full`` and ``build/signoff/anteater_b``) and fails when one is missing. The folder is made anew each time. Every timing view and report is made in a session of its own with only its corner's Liberty and its corner's parasitics loaded, because with several corners loaded the fast view takes the slow delays and hides hold misses at the boundary.

Release 1.0's folders were built at commit c15b345 from a clean checkout, after its ``make signoff``. Release 1.1's are built by ``make handoff-a11`` and ``make handoff-b11`` into ``build/anteater_a11/handoff`` and ``build/anteater_b11/handoff`` from the sign-off runs ``build/signoff/anteater_a11`` and ``anteater_b11``, and were built at commit 0d54926 from run 27's clean checkout. Release 1.2's are built by ``make handoff-a12`` and ``make handoff-b12`` into ``build/anteater_a12/handoff`` and ``build/anteater_b12/handoff``, and were built from run 32's clean checkout. Release 1.3's are built by ``make handoff-a13`` and ``make handoff-b13`` into ``build/anteater_a13/handoff`` and ``build/anteater_b13/handoff``, and were built from run 38's ``--release`` runs of run 37's checkout (``SIGNOFF_RUN_A13=build/signoff/release_a13``, ``SIGNOFF_RUN_B13=build/signoff/release_b13``). Each of them carries its ECO in ``eco/`` (stepping A also the release's patches and, at 1.3, the copied cones; both from 1.2 on the chain list; both at 1.3 the shared steps). The manifests, the ECO summaries and the summaries of the timing reports are kept in ``runs/handoff``.

=======================================  ==============================================================
file                                     content
=======================================  ==============================================================
``anteater.odb``, ``anteater.def``       routed database and its DEF
``anteater.gds``                         layout with the kit's cells and SRAMs merged
``anteater.lef``                         abstract with pins and obstructions
``anteater.v``                           final netlist with scan
``anteater_<corner>.lib``                timing view of the functional mode at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``anteater_<corner>.spef``               parasitics that sign-off timed each corner with, the extraction's capacitance times 1.12, 1 and 0.88
``anteater_func.sdc``                    constraints of the functional mode, expanded
``anteater_shift.sdc``                   constraints of the scan shift mode, expanded
``reports/timing_<mode>_<corner>.rpt``   setup and hold WNS, TNS and violating endpoints, limit violators, clock insertion delay and skew, the SRAM clock offset, and the worst paths of each clock and of the inputs and outputs
``reports/model_exceptions_<mode>.txt``  exceptions that the timing views leave out, with the port paths they cover
``eco/`` (B, and both from 1.1 on)       ECO script, its settings and ``eco_summary.txt``, the ECO's counts from its log beside the sign-off run's
``manifest.txt``                         size and sha256 of every file, the commit, the sign-off run and its verdict
=======================================  ==============================================================

The typical views use the kit's ``sg13g2_stdcell_typ_1p20V_25C`` and the SRAMs' ``typ_1p20V_25C`` views. The SRAMs' fast views are characterized at -55 C and the cells' at -40 C.

The SDC files stand alone: each is written from a session with the three corners loaded, as sign-off reads the project SDC, and the target fails if the written file contains a ``source`` or needs any proc of the project SDC. The port budgets are counted from the clock arrival at a named register clock pin (``-reference_pin``), the one nearest the mean arrival at every corner, so the SDC files time the block from its netlist and parasitics. A chip that times the block with the Liberty views reads no block SDC, and times its own paths to the block's pins against the views' arcs.

The manifest target fails when the sign-off run did not pass, or when the DEF or GDS in the folder is not the file that the sign-off run read. Stepping B's target also fails when the ECO's log is missing, or when its counts of added and moved cells differ from the sign-off run's, since the log would then be of another ECO run.

The reports' register and input figures agree with sign-off's within 2 ps on run 18's layout. On the output ports they read about 0.10 ns less setup slack and 0.13 ns less hold slack than sign-off (``cv_tuser[0]`` at 1.875 against 1.974 ns, ``cv_tdata[35]`` at 0.256 against 0.386 ns, slow corner). The project SDC gives the same figures as the written one in the same session, so the difference lies in how the two timers take the reference pin's arrival, and the reports are the more pessimistic.

The SRAM views state ``A_DOUT``'s max_capacitance in farads under a picofarad unit, so it reads as zero and no load meets it. Sign-off holds those pins to the SDC's limits, and from release 2.1 on the reports do the same: they count the 448 ``A_DOUT`` rows apart, in a column of their own, and list only the other violators. The folders of earlier releases count those rows as max_capacitance violators.

Exceptions left out of the timing views
---------------------------------------

The Liberty writer leaves out every exception with ``-to`` or ``-through``. Of the project constraints these are the four of the register bridge, alike in ``func.sdc`` and ``shift.sdc`` and in stepping B's files, which source them:

========================================================================  ================================================
exception                                                                 reason
========================================================================  ================================================
``set_max_delay -ignore_clock_latency 7.142 -from clk_fab -to clk_core``  bridge handshake, only the wire delay is bounded
``set_max_delay -ignore_clock_latency 7.142 -from clk_core -to clk_fab``  status and acknowledge, bounded alike
``set_false_path -hold -from clk_fab -to clk_core``                       held data never changes near the capturing edge
``set_false_path -hold -from clk_core -to clk_fab``                       the same handshake on the way back
========================================================================  ================================================

Each covers only paths inside the block. The hand-off finds no port path under any of them, from an input of the launching clock to a register of the capturing clock or from a register of the launching clock to an output of the capturing clock. A timing view holds only arcs between the block's pins and clocks, so leaving these exceptions out changes no arc, and the chip needs no exception of its own for them.

The reset exceptions use ``-from`` alone and stay in the views. There each reset pin has a setup arc against its own clock and no hold arc. Where the chip's reset source is not timed against the block's clocks, the chip must declare these paths false or bound them at its own level, as the block's SDC bounds them by one period.

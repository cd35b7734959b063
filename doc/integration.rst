Integration notes
=================

Anteater-FLA is delivered as a hard block, ``anteater``, for a chip that carries one HD channel. These notes say what the chip must provide and what it can rely on. Port timing and registers are in :doc:`interface`.

Hand-off views
--------------

``make handoff`` builds the views of stepping A from its routed database into ``build/anteater/handoff``, and ``make handoff-b`` those of stepping B into ``build/anteater_b/handoff``:

=========================  ====================================================
view                       content
=========================  ====================================================
``anteater.gds``           layout with the kit's cells and SRAMs merged
``anteater.lef``           abstract with pins and obstructions
``anteater_<corner>.lib``  timing views at the slow and fast corners, each written in a session of its own
``anteater.v``             final netlist with scan
``anteater.spef``          extracted parasitics, nominal RC
``anteater_func.sdc``      constraints of the functional mode
``anteater_shift.sdc``     constraints of the scan shift mode
=========================  ====================================================

The timing views leave out the path exceptions that use ``-through`` or ``-to``, as the writer warns, so they may be slightly pessimistic. No typical-corner view is written.

Stepping A and stepping B have the same abstract, because stepping B changes no pin, macro, clock tree or grid. Stepping B's sign-off holds its pins, outline, clock tree and the TopMetal1 and TopVia1 grid, and ``make frozen-b`` compares every SRAM's place and the VDD and VSS wiring on every layer with stepping A's routed DEF. ``make equivalence-ba`` proves stepping B's netlist equal to stepping A's.

Clocks and resets
-----------------

- clk_core (140 MHz), clk_fab (50 MHz) and clk_fs (125 MHz) are asynchronous to each other. The block needs no phase relation and no clock forwarding.
- All three clocks must run during a reset of any domain. The minimum reset lengths are 8 clk_core cycles for ``rst_core_n``, 8 clk_fab cycles for ``rst_fab_n`` and 4 clk_fs cycles for ``rst_fs_n``. The resets can be asserted and released in any order.
- The AHB master must not address the block while ``rst_fab_n`` is low, nor in the two clk_fab cycles after it rises, while the reset synchronizer still holds the register bus in reset.

Frame store
-----------

- The delayed stream must return each look-ahead frame, in order, one frame later. A dropped or repeated frame is tolerated and the pairing recovers at the next frame.
- Both streams need a vertical blanking of at least 2,400 clk_core cycles (17 us) after the later of the two streams' frame ends. 1080p60 gives about 93,000.
- The pass-through bus (``fsi_*`` to ``fso_*``) crosses the block from south to north in a corridor free of macros, with two flop stages. It adds two clk_fs cycles of latency.

Power
-----

- The block's supply pins are its TopMetal1 vertical straps, VDD and VSS alternating. TopMetal2 belongs to the chip.
- The chip must run TopMetal2 straps of each net across the block at a pitch of 150 um or less, with vias down to every TopMetal1 strap of the same net that they cross. Those crossings are the block's feed points.
- The block's static drop stays within 3% of the supply from those feed points, at the workload's activity. The chip's own drop down to the feed points is the chip's share, and the two add up.

Test
----

- Ten scan chains: ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are on clk_core, chain 8 on clk_fab and chain 9 on clk_fs, so no chain crosses a clock and no lockup latch is needed.
- Shift mode holds ``scan_en`` and ``test_mode`` high with every clock at 25 MHz. ``test_mode`` takes the three resets straight from their pins.
- The SRAMs' BIST ports are tied off inside the wrappers and are not brought out.

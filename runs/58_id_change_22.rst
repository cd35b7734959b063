Run 58: the ID value and its metal change
=========================================

Run 58 chose release 2.2's ID value on release 2.1's routed database and made the change in the metal layers. It ran in the integration checkout from dc3144a to 9d0d583, on a rebuild of release 2.1 whose routed DEF equals run 51's (sha256 22350fb2...). The trace is ``make id-trace-c22`` (``scripts/id_trace.py``), and the change is ``make gds-c22``. A trial sign-off of the changed layout closed the run.

Read path
---------

The trace follows each of the sixteen low ``ahb_hrdata`` bits from its port back through buffers and inverters to the first cell of the read multiplexer, the head. It then computes every net of those cones over 4,096 random states, half of them with ``data_window`` low and ``data_address[6:2]`` zero, which selects the ID. Every bit reads the old value under that select, which checks the trace.

The plan's reading put the port buffers far from every spare group. The ports and their buffers are at the east edge (x = 2,121 to 2,133 um, y = 525 to 559 um), but the heads stand about 1,000 um further west, at x = 939 to 1,163 um and y = 533 to 643 um. Each head drives a chain of two inverters (``inv_2`` or ``inv_4``) or a buffer and an inverter across the die. A spare gate joined at the head, ahead of the chain, sees short legs on both sides, while the chain's own cells keep the long leg. Two groups stand beside the heads: ``u_reg_bridge`` group 6 at (1,064, 623) um and ``u_gain_ctrl`` group 3 at (1,070, 506) um.

No net carries the ID select itself. Two nets carry its parts: the index decode ``data_address[6:2] == 0`` (``_01240_``, an ``and3_2`` with three loads) and ``~data_address[6] & ~data_window`` (``_00869_``, a ``nor2_1`` with five loads). Their AND is the select, so a bit that goes from 0 to 1 with a true head takes an ``a21oi`` of head, decode and window term and an inverter, and one with an inverted head takes two NANDs and an inverter.

Candidates
----------

The interface names the stepping and its metal revision in [15:0]. Four encodings of stepping C, metal revision 1 were weighed, each with the nearest group that gives the shortest legs. Transitions are from the slow Liberty tables at a 0.3 ns input slew, with the wire at 0.143 fF/um (the median of 3,375 two-pin nets of sign-off's slow parasitics) on top of each net's present load.

================  ==================================  ========  ============  ===========  ===================
value             fields                              bits      spare gates   new legs     worst estimate
================  ==================================  ========  ============  ===========  ===================
``0x464C_4301``   ASCII letter, revision              9         2             534 um       0.376 ns
``0x464C_C101``   hex-digit letter, base, revision    15        3             481 um       0.376 ns
``0x464C_0301``   stepping number, revision           9, 14     5             534 um and   0.376 ns
                                                                              bit 14
``0x464C_4311``   ASCII letter, base and revision     4, 9      5             984 um       0.376 ns
================  ==================================  ========  ============  ===========  ===================

Every candidate fits the 0.85 ns target, and the worst estimate in each is the window term's ``nor2_1``, which gains a short leg on a load that is already 20 fF. We chose ``0x464C_4301``: one bit, two gates, and the encoding a driver reads most easily. The estimate for its change was 15.7 fF and 0.312 ns on the head, 87.0 fF and 0.304 ns on the decode (266 um more wire), 26.0 fF and 0.376 ns on the window term, and 22.1 fF and 0.197 ns from the spare inverter to the chain.

Change
------

``flow/c22/eco.tcl`` reads the plan, reaches the same head from the port, and takes the first free ``a21oi_1`` and ``inv_1`` of ``u_reg_bridge`` group 6. It clears ``dont_touch`` on those two cells only, cuts their four tied inputs from the group's tie-low nets 2 and 3, joins the ``a21oi`` to the decode, the window term and the head, and puts the inverter between it and the first inverter of the old chain (``rebuffer10500``). No cell is added, removed, moved or resized, which the script checks before it writes the database. The changed netlist was proved equal to RTL 2.2 before the route (EQUIVALENT, 56 s).

``scripts/netlist_diff.py`` against release 2.1's routed netlist:

.. code-block:: text

   spare input, tie cut     u_reg_bridge.spare_6_a21oi_1_14/A1: u_reg_bridge.spare_6_tielo_3_net -> _01240_
   spare input, tie cut     u_reg_bridge.spare_6_a21oi_1_14/A2: u_reg_bridge.spare_6_tielo_3_net -> _00869_
   spare input, tie cut     u_reg_bridge.spare_6_a21oi_1_14/B1: u_reg_bridge.spare_6_tielo_3_net -> net7319
   spare input, tie cut     u_reg_bridge.spare_6_inv_1_10/A: u_reg_bridge.spare_6_tielo_2_net -> id_rdata_9_n
   spare output joined      u_reg_bridge.spare_6_a21oi_1_14/Y: - -> id_rdata_9_n
   spare output joined      u_reg_bridge.spare_6_inv_1_10/Y: - -> id_rdata_9
   load moved to a spare    rebuffer10500/A: net7319 -> id_rdata_9
   spares used: 2, 4 ties cut, 1 loads moved, 0 other changes

Route
-----

``flow/c22/route.tcl`` unwires the seven changed nets (head, decode, window term, the two new nets and the two tie nets) and routes them incrementally on Metal1 to Metal5, with antennas cured by metal bridges alone and without timing, so that no repeater or diode can enter. It took 4 s on 8 threads. The antenna check found no violation, and no cell changed.

In the DEF (sha256 fe0e9a18...), the wiring of ten nets differs from release 2.1's: the seven changed nets and three neighbours that the router moved (``_00900_``, ``_00904_`` and the group's tie-high net 0). The changed nets gained 483.5 um of wire (route log), most of it on the decode (283.5 to 497.6 um), the head (1.4 to 125.8 um) and the new net to the chain (131.5 um).

Trial sign-off
--------------

``signoff run`` of ``anteater_c22`` with only the logic, timing and layout checks, on the trial build with a copy of RTL 2.2: 11 checks passed, frozen 7 of 7 (base layers, clock tree, pins, pin order and outline against release 2.1's routed DEF) with 0 cells added, removed, resized or moved and 10 nets rerouted by sign-off's count, setup +0.447 ns and hold +0.087 ns as release 2.1. The flow's final stage reports the changed nets on sign-off's parasitics:

=======================================  ===============  ==================  =====================
net, driver                              estimate (ns)    slow, routed (ns)   worst slack (ns)
=======================================  ===============  ==================  =====================
head ``net7319``, ``o21ai_1``            0.312            0.439               +5.283 setup, +0.584 hold
decode ``_01240_``, ``and3_2``           0.304            0.248               +6.109 setup, +0.803 hold
window ``_00869_``, ``nor2_1``           0.376            0.474               +7.758 setup, +0.427 hold
``id_rdata_9_n``, spare ``a21oi_1``      not estimated    0.131               as the head
``id_rdata_9``, spare ``inv_1``          0.197            0.194               as the head
=======================================  ===============  ==================  =====================

The estimate takes one input slew of 0.3 ns for every driver and ran about 0.1 ns low on the head and the window term, which still leaves 0.38 ns to the target. Setup is against the 9 ns output budget of ``ahb_hrdata`` at the slow corner, hold at the fast corner. The worst transition of the design stays 0.725 ns, on a pin away from the change.

Groups left
-----------

``u_reg_bridge`` keeps 214 of its 216 spare gates, and the frame controller's nine groups are untouched, so a change of release 1.3's size (about 221 gates and 11 flops, as the specification derives) still fits there at the same margin. A gate-only change to the register map's read data can use ``u_reg_bridge`` group 6 (22 gates left) and ``u_gain_ctrl`` group 3 (24), both within about 120 um of the read multiplexer. A change there that needs a flop cannot be made in the metal layers, because the register block runs on clk_fab and every spare flop is on clk_core.

Not checked
-----------

The estimates leave out the changed cells' own input pins beyond a flat 5 fF and take one input slew. The three-gate and five-gate plans were estimated, not built. The trial sign-off left out the function, decks, power and drop checks, which the release run makes.

Run 15: twenty tile columns on the final floorplan
==================================================

Run 11's floorplan with TILE_COLUMNS = 20 and the RTL at commit 434ae87. This is the placed design that the README's figures describe.

=============================  ======================================
figure                         value
=============================  ======================================
synthesized cells              42,276, of them 9,784 registers
logic cells                    40,069 (buffers, ties and macros aside)
synthesized cell area          784,285 um2
core, die                      2131.68 x 1640.52 um, 2147.04 x 1655.64 um
aspect ratio                   1.299
utilization, placed            50.4% (cells 981,785 um2, macros 782,287 um2)
scan                           9,784 flops in 10 chains, all sound
WNS, TNS placed                +0.36 ns, 0.00 ns
WNS, TNS at global route       -0.40 ns, -0.77 ns
overflow                       12 tracks on 9 gcells
equivalence, placed to RTL     proved
early sign-off                 lock, sdc, constrained and exceptions pass
=============================  ======================================

.. image:: images/congestion_run15.png

The map shows the overflowed gcells (yellow to red) over the macro outlines. They lie at the east history pair's west corner, at the gain channel's west mouth and at the corridor's foot, one or two tracks each. Global route is therefore not yet free of overflow, and that stays open for the detailed router to be judged on.

Not run here: clock tree, detailed routing, hold, extraction and the full sign-off.

Run 74: stepping D's global route without overflow, three more attempts
=======================================================================

The plan asks stepping D's route stage to start detailed routing only from a global route with no overflow (design review, Q3). Run 65 tried reserves, densities, soft blockages, rounds of padding and longer routes, and none reached zero. Run 74 tried again on the layout that release 3.1 signs off (commit 0ca6152, 80 ps of extra hold margin into the SRAMs), in a worktree of it with its own build folder. Each trial ran the route stage's global route, repair and incremental route (``flow/c/route.tcl`` up to its overflow gates) through ``flow/d/stage.tcl`` at four layout threads. The base is the clean build's tree stage (``cts.odb``), which gave the figures of run 67's build 9 again: 15 gcells over after the first global route and 10 after repair, none over its tracks without the reserve.

Where the gcells are
--------------------

The router's congestion report and its tightest area (GRT-9011: ``(1108.8, 576.0) (1137.6, 604.8)``, 111% of what detailed routing can fill) put the overflow in three places:

- the lower-west gain macro's south-west corner, between it and the corridor (x 986 to 1,173 um, y 583 to 640 um): vertical, 22 routes on 21 tracks of capacity. The cells there are at 78 to 86% density in 36 um bins, against 54% over the core, with the control units' logic (``u_frame_ctrl``, ``u_gain_ctrl``, ``u_ahb_regs``, ``u_reg_bridge``) and the upper levels of the clk_core tree. Vertical routes from the die's south-east half turn round this corner, since the two lower gain macros close Metal2 and Metal4 from x 1,205 to 2,099 um except for the passage between them;
- that passage (x 1,622 to 1,682 um, y 620 to 739 um): vertical, 13 to 17 routes on gcells of 12 to 15 tracks where the macros' edges cut them. It carries the gain macros' addresses (``u_gain_interp.gain_address``) between the channel and the logic south of the macros, and holds 100 cells of the interpolator's select logic;
- in some draws, the lane channel's mouth by the corridor's foot (x 986 um, y 64 to 201 um), horizontal.

Trials
------

===================================================  ===============  ===============  ============
change, from the same tree stage unless placed       gcells over,     gcells over,     over tracks
again                                                first route      after repair     after repair
===================================================  ===============  ===============  ============
none (build 9)                                       15               10               0
100 or 200 rounds of the router                      15               10               0
Metal2 reserve 0.35 in place of 0.4                  7                6                0
Metal2 0.3                                           7                6 (passage)      0
Metal2 0.25                                          6                1 (passage)      0
Metal2 0.3, Metal4 0.10                              10               7                0
Metal2 0.3, no critical nets                         6                23               not judged
placed again, 60% density cap at the corner          9                10               1
placed again, 45% cap there                          9                6                0
placed again, 60% cap on a larger box                17               16               4
placed again, 60% cap up to the macro row's top      13               15               3
placed again, routability target 0.9 of capacity     21               19               2
both of the last two                                 10               13               1
===================================================  ===============  ===============  ============

The router stops after 26 rounds whatever limit it is given, and its last message says that every gcell over its adjusted capacity still has free tracks, which we take to be why it stops. A smaller reserve on Metal2 lets it pack more routes into the same places, so the count falls but the same passage stays over: with Metal2 at 0.25 one gcell of the passage is 18 routes on 17 tracks. A density cap where the corner is crowded moves the overflow up or beside the cap, and every new placement moves the lane mouth's and the history corner's gcells as run 65 found. Caps and targets that spread the corner's cells more widely also left gcells over their real tracks, which the route stage refuses.

Outcome
-------

No trial reached zero, and none was taken into the flow. Run 74 is the third attempt at zero overflow after run 65's two rounds, by demand at the corner (density caps, routability target) and by capacity (reserves, rounds). The cause is the fixed floorplan: the passage between the lower gain macros and the corner beside the corridor are at capacity in the router's model, and stepping D keeps stepping C's macros, pins and grid (design review, T1). The route stage keeps its gate of 20 gcells one track into the reserve and none over its tracks, and Q3 stays open. Detailed routing ended with no violation on every build of runs 65 to 69 and 75.

Hand-off timing views
---------------------

Timing views written from a mode's constraints with and without their ``set_driving_cell`` lines were compared at the fast and slow corners on release 3.0's hand-off (run 69's build): the written Liberty files are identical byte for byte, so the driving cell of the clock ports counts into none of the views' arcs, and the hand-off step stays as it is. Each corner's view is written in a session of its own.

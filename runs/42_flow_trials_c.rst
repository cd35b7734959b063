Run 42: stepping C's flow on release 1.3's RTL
==============================================

Stepping C's flow was first tried on release 1.3's RTL with ``scan_en`` carried into every unit and no new clock gate, so that the outline, the channels and the ECO stage could be judged while the gates were written. Its synthesis gave 43,835 cells, 9,876 registers and 796,975 um2 of cells. The floorplan's derivation at 52% and 1.3 to 1 gave a core of 2141.76 x 1648.08 um and a die of 2157.12 x 1663.20 um (3,587,722 um2, 12,278 um2 under the limit). Placement met setup on placement estimates (+0.26 ns). The builds of run 42 were not kept, and its figures come from the stages' logs of the time.

Channel mouths
--------------

The placed design's global route left 43 gcells over the capacity that the layer adjustment leaves, one to four tracks each, at the corridor-side mouths of the history channel (x 1245 to 1296 um) and of the lane channel (x 1173 to 1216 um), as in stepping A's first runs. Soft blockages 60 um wide over the four corridor-side mouths, set before global placement, took the count to 19.

::

    Metal3   522560   154659   29.60%   4 / 0 / 41
    Metal5   780850   165915   21.25%   1 / 0 / 17
    Total   2347981   573039   24.41%   5 / 2 / 63

==========================  ===========  ===========  ===========================
trial                       gcells over  tracks over  setup at groute, ideal (ns)
==========================  ===========  ===========  ===========================
42a, stepping A's plan      43           63           -0.49
42b, mouth blockages        19           21           -0.78
==========================  ===========  ===========  ===========================

Setup on global routes with ideal clocks is no guide here: the worst path (``tbl_half_q[2]`` to ``tbl_rdata_q[15]``, the table read-back across the SRAM columns) moved by 0.3 ns between the two placements and met after the tree in both. A region adjustment of the reserve at the mouths took capacity away on top of the layer adjustment (454 gcells over), so it was dropped at once.

First route
-----------

The route stage then found 45 gcells over the adjusted capacity at its first global route and 56 after its repair, at the same two east mouths. Stepping A's limit of 120 let it route with no DRC violation, but the plan asks for a route with no overflow. The band between the macro stacks had over 400 um to spare (stack height 1213 um in a 1648 um core), so the history channel went from 140 to 160 um and the lane channel from 110 to 125 um, with the die as it was.

===================================  ======  ============  ===============  ==================
trial                                groute  after repair  over the tracks  setup after repair
===================================  ======  ============  ===============  ==================
42c, 140 / 110 um                    45      56            not counted      +0.686 ns
42d, 160 / 125 um                    35      10            0                -0.092 ns
42e, 160 / 125 um, 35% reserve       not     5             not counted      -0.126 ns
                                     kept
===================================  ======  ============  ===============  ==================

All that was left in 42d was one track into the 40% reserve of Metal2 and Metal3, and the router reported free tracks on every such edge. Lowering the reserve to 35% only moved the count, so it was taken back. The route stage now stops when a gcell's usage exceeds its capacity without the reserve, or when setup after repair misses by more than 0.15 ns.

The ECO's view of setup
-----------------------

The first ECO stage judged setup on an extraction that it had not read back, so it saw +1.565 ns and mended no setup. Sign-off's slack run on that layout read +0.0226 ns (``tbl_half_q[2]`` to ``tbl_rdata_q[15]``), and the flow's own extraction +0.401 ns. The ECO now starts from sign-off's parasitics (the PDK's cut resistances, 1.12 times the slow corner's capacitance) and mends setup to 50 ps there.

============================  ==========  =========  ==================
figure                        ECO before  ECO after  sign-off slack run
============================  ==========  =========  ==================
setup WNS, slow (ns)          (+1.565)    +0.018     +0.0226
after the change              +0.042      +0.064     +0.0699
hold WNS, fast, 60 ps (ns)    +0.038      +0.084     +0.0851
============================  ==========  =========  ==================

What run 42 decided: the 160 and 125 um channels, the mouth blockages, the route stage's stop on real track overflow, and the ECO on sign-off's parasitics. None of its layouts was signed off.

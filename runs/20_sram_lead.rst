Runs 20 to 22: the SRAM clock lead
==================================

Run 18's routed layout led the SRAM clock pins by 0.773 ns at the slow corner and 0.329 ns at the fast one, against the 0.90 ns that the specification derives for the slow corner. The tree had trimmed the SRAM branch to 0.868 ns on placement estimates, so 0.095 ns was lost between the trim and the extraction (0.099 ns at the fast corner).

We read the routed tree to find where. Both trees came out faster once extracted: the mean register arrival fell from 2.130 to 1.732 ns and the SRAM pins' from 1.262 to 0.959 ns, so the deeper register tree lost more. The platform's estimate gives clock wires 2.49 ohm/um, which lies near Metal2's figure, while the router laid the tree 21, 22, 25 and 31% on Metal2 to Metal5 by length, with every trunk on Metal4 and Metal5 (0.63 and 0.68 ohm/um). The same database estimated with other layers' figures gave:

=================================  ============  ============
clock wire estimate (run 18 tree)  lead, slow    lead, fast
=================================  ============  ============
platform figure                    0.868 ns      0.428 ns
Metal3                             0.862 ns      0.408 ns
Metal4                             0.805 ns      0.345 ns
Metal5                             0.731 ns      0.312 ns
extracted, routed                  0.773 ns      0.329 ns
=================================  ============  ============

With Metal4's figure the estimate lies within 0.03 ns of the extraction at both corners. We also derived the fast-corner figure from the fast views in the same way as the slow one (specification, clock offset of the SRAMs): 0.43 + 0.06 - 0.12 + 0.05 = 0.42 ns. It binds, since buffer delays at the fast corner are less than half of the slow ones.

Run 20 built the tree on Metal4's figure as well and trimmed it for both leads with 0.04 ns to spare. The tree came out with another structure, and its routed lead fell 0.2 ns below the trimmed 1.227 ns: 1.027 ns slow and 0.401 ns fast, a miss at the fast corner. Run 21 builds the tree on the platform's figure as before and trims it on Metal4's. Four buffers went ahead of the register tree's root, and the routed lead came within 0.03 ns of the trim.

==========================================  ================  ================  ================
figure, stepping A                          run 18            run 20            run 21
==========================================  ================  ================  ================
lead at the trim, slow / fast               0.868 / 0.428     1.227 / 0.483     1.095 / 0.469
lead routed, slow / fast (ns)               0.773 / 0.329     1.027 / 0.401     1.068 / 0.455
clk_core insertion, slow mean (ns)          1.732             1.793             2.034
clk_core skew, slow / fast (ns)             0.327 / 0.149     0.311 / 0.139     0.329 / 0.150
hold buffers                                1,375             882               552
hold buffers on nets into SRAM inputs       1,283             not counted       394
setup WNS, slow (ns)                        +0.473            +0.111 (flow)     +0.582
hold WNS, fast (ns)                         +0.0035           +0.042 (flow)     +0.048
==========================================  ================  ================  ================

Run 21's sign-off figures come from ``signoff run --only slack,electrical`` (both passed, 39 and 19 items); run 18's from its full run. The worst hold paths into the SRAM pins, from the flow's extraction at 40 ps:

======================================  ==============  ==============
endpoint group                          run 18          run 21
======================================  ==============  ==============
``A_DIN``, fast / slow                  +0.04 / +0.05   +0.11 / +0.16
``A_ADDR``, fast / slow                 +0.05 / +0.10   +0.15 / +0.35
``A_BM``, fast / slow                   +0.03 / +0.03   +0.10 / +0.20
======================================  ==============  ==============

A typical path of run 21 at the fast corner::

    0.830 ^ u_lin_ram[1].wdata_q[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.961 ^ u_lin_ram[1].u_macro/A_DIN[11]
    0.432   clock network delay at A_CLK, 0.380 library hold time
    0.110   slack (MET)

The whole flow from synthesis was run again for run 21, since the settings file is an input of every stage. Synthesis and placement came out byte for byte the same as run 18's.

Run 22 is stepping B's ECO on run 21's database: 1,270 cells added, 36 moved (0.07%), 108 resized. Its sign-off slack run gave setup +0.551 ns and hold +0.073 ns at 60 ps, frozen passed (6 items), and its layout targets passed with a lead of 1.065 ns slow and 0.454 ns fast. Hold buffers fell from 2,355 in run 19 to 1,717, of which 1,461 feed SRAM inputs (2,181 in run 19).

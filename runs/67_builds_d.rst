Run 67: stepping D's builds to the release layout
=================================================

Run 67 built stepping D from release 3.0's sources in the integration checkout, from 74e7ea9 to 1a201d3 and build 9 after run 69, with ``make gds-d`` and then the spare, tie, revision and layout checks. Each build is deterministic: two builds of the same inputs at 6 and 8 layout threads gave the same figures, and the clean build of run 69 gave the last row's again. Slack is at the slow corner on sign-off's parasitics as the ECO extracts them, at the ECO's start (the routed layout before any repair) and after it, and the flow's own extraction at the final stage.

=====  ======================================  ========  ========  ========  ========  =======  =========
build  change                                  overflow  ECO       after     final     hold     layout
                                               (gcells)  start     ECO                 buffers  check
=====  ======================================  ========  ========  ========  ========  =======  =========
1      RTL 3.0 with the ID alone               4         +0.218    +0.203    +0.420    2,068
2      metal revision ties kept                3         +0.186    +0.165    +0.360    2,183
3      no soft blockages at the gain mouths    13        stopped
4      blockages taken out after global        10        +0.156    +0.250    +0.445
       placement, gate at 20 gcells
5      RTL changes of run 66                   10        +0.011    +0.042    +0.255    2,520
6      setup repaired to +0.3 ns in the        9         +0.334    +0.333    +0.497    2,622    54.1%
       route stage (release 3.0)
7      hold margin 30 ps in place of 40        4         +0.270    +0.247    +0.445    2,421    54.1%
8      build 6 without the meters' stage       12        +0.058    +0.058    +0.305             53.6%
9      build 6 with 80 ps of extra hold        10        +0.242    +0.246    +0.417    2,037    53.9%
       margin into the SRAMs, not 100
=====  ======================================  ========  ========  ========  ========  =======  =========

Builds 1 to 4 failed the spare check on one flop of ``u_pixel_limiter`` 48.1 um from its unit's registers, over the 40 um reach: the group had stood between the gain channel's soft blockages. From build 5 on, the group stands by its registers. Build 1's flow had merged six of the eight tie-lows of the metal revision and dropped nothing else, which build 2's ``dont_touch`` cured; ``make revision-ties-d`` finds all sixteen ties in every later build, each bit's load on its tie-low.

Build 6 is release 3.0's layout. The RTL changes alone left the route start at +0.011 ns, below every build without them, because the placement draw moved with them. The route stage's repair to +0.3 ns on the global route's parasitics resized 558 cells, added 0.1% of cell area and brought the ECO's start to +0.334 ns, above the +0.32 ns that the plan asks of the trial route. Its worst paths at the route are now the meters' normalization (``u_meter_in.partial_9[33]``, +0.334 ns), the limiter's products (+0.382 ns) and the interpolator.

Area
----

Build 6 reaches 54.1% in the layout check (cells 1,105,518 um2 with antenna diodes, macros 782,287 um2, core 3,492,339 um2), 0.1 point or 1,942 um2 over the 54% budget, and ``make layout-targets-d`` fails on it alone. Build 7 took 201 fewer hold buffers and still reached 54.1%, and its slack fell to +0.270 ns, so the margin stays at 40 ps. Build 8 leaves out the meters' extra stage (144 flops) and reaches 53.6%, but its route start falls to +0.058 ns. Build 9, after run 69, takes the extra hold margin into the SRAMs from 100 to 80 ps. The SRAMs' input nets carried 1,179 of build 6's hold buffers, and build 9 has 585 fewer hold buffers in all and reaches 53.9%, inside the budget, with +0.242 ns at the ECO's start, under the +0.32 ns asked of the trial route. It is release 3.1's layout: run 75 built it again from a fresh clone of 0ca6152 with the same figures (overflow 10, ECO start +0.242 ns, 2,037 hold buffers, 53.9%). Release 3.0 stays build 6. Against release 2.1 the cells grew by the new spare groups (2,027 um2), about 190 new flops of RTL 3.0, 752 more hold buffers and the repair at 6.734 ns.

Trial metal revision
--------------------

On build 5's routed database, ``make revision-d`` moved bit 0's load from its tie-low to its tie-high (``0x464C_4401``) and routed that one net, 4.7 um, with no antenna violation. ``make netlist-changes-revision-d`` listed only that load moved between ties, and failed a copy with two inputs swapped elsewhere. ``make frozen-revision-d`` gave 7 of 7 in sign-off's frozen check: base layers, clock tree, pins, pin order, outline, TopMetal1 and TopVia1 unchanged. Before the spare step placed each tie-high beside its tie-low, the same change needed 1,112.8 um of wire. Run 69 repeats the trial on release 3.0's layout.

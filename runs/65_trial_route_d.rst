Run 65: release 2.2's RTL in stepping D's floorplan at 6.734 ns
===============================================================

Before any RTL change we laid out release 2.2's RTL (``build/release_2.2``, ID 0x464C_4301) with stepping D's floorplan step, constraints (``constraints/func_d.sdc``, clk_core at 6.734 ns) and settings, and release 2.1's spare step, through a trial route. The targets are ``make route-d paths-d D_NAME=trial_d22 RTL_LIST_D=... SPARE_STEP_D=flow/c21/spares.tcl TRIAL_OVERFLOW_LIMIT=10``, run in the integration checkout at 9deff23 to 176d060. ``scripts/path_kinds.tcl`` lists the setup paths at the slow corner by unit and kind at three stages: placed (ideal clocks, placement estimates), after the tree (propagated clocks, placement estimates) and routed (``route.odb`` before the ECO, on sign-off's parasitics as the ECO extracts them). ``scripts/path_table.py`` joins them by endpoint.

Frame
-----

The floorplan step read stepping C's floorplan and grid DEF (release 2.1's ``pdn.def``, sha256 50a89a58..., equal to release 2.0's) with the macros as its only components. ``make frame-d`` then found the die, 836 rows, 14 track lines, 2,228 lines of pins and 70,902 lines of grid wiring equal to stepping C's. The corridor's foot and head grew by four rows (15.12 um).

First trial
-----------

The first draw had no soft blockages at the gain channel and Metal3 at 0.3. Its route stage reached +0.377 ns at the slow corner on sign-off's parasitics, and no endpoint was under +0.3 ns after the tree or routed. The 50 routed endpoints under +0.6 ns were:

=====================  ============  =====
unit                   kind          count
=====================  ============  =====
``u_gain_interp``      logic         16
``u_meter_in``         logic         13
``u_meter_in``         arithmetic    6
``u_tile_history``     logic         4
``u_pixel_limiter``    logic         3
``u_pixel_limiter``    arithmetic    3
``u_meter_out``        arithmetic    2
top                    logic         2
``u_hist_ram[0]``      SRAM read     1
=====================  ============  =====

Placed with ideal clocks, the worst endpoints were the SRAM read captures (192 of the history memories' under +0.6 ns, worst +0.012 ns), which the tree's clock lead then moves clear. No endpoint of the kinds crossing, port or clock gate enable came under +0.6 ns at any stage.

Second trial
------------

With the soft blockages at the gain channel's mouths and Metal3 at 0.25, which the route stage kept (below), the draw changed and the routed worst fell to +0.031 ns:

==============================================  =====  =======  =========  ======
endpoint                                        kind   placed   post-tree  routed
==============================================  =====  =======  =========  ======
``tbl_rdata_q[10]``                             logic  1.116    1.161      0.031
``tbl_rdata_q[4]``                              logic  1.103    1.206      0.043
``tbl_rdata_q[8]``                              logic  1.103    1.097      0.122
``u_gain_ram[2].wdata_q[28]``                   logic  1.084    0.668      0.302
``u_gain_ram[2].wdata_q[12]``                   logic  1.060    0.678      0.324
``u_tile_history.write_a[34]``                  logic  0.585    0.703      0.339
``u_orec_ram[0].ren_q``                         logic  1.139    0.755      0.356
==============================================  =====  =======  =========  ======

Three endpoints were under +0.3 ns, all the table access return in the top (``tbl_kind_q`` through the memory select decode to the fourteen memories' read data and back across the die). It lost 1.1 ns between the post-tree estimate and the route, on rebuffer chains of ``inv_1`` and ``inv_2``, and the same endpoint had +0.377 ns in the first draw. The next paths are a table write from the register bridge to a gain memory, a history read into the tile history and the initialization flag into an output-record memory, each across the die.

The trial routes are below +0.32 ns, so the RTL changes of run 66 follow from these paths.

Global route
------------

Stepping D's route stage goes into detailed routing only from a global route without overflow, as planned, and every trial stopped there. After repair, one to sixty gcells stood a track over, each draw of placement differing (the placer's draws move a gcell or two either way):

=====================================================  ==================
change                                                 gcells over, after
                                                       repair
=====================================================  ==================
stepping C's settings (Metal3 0.4)                     7, 8
Metal3 0.35, 0.3, 0.25                                 5, 3, 1
15 um deeper soft blockage at the history mouth        5, 8 (moved)
placement density 0.55, 0.62, 0.65                     60, 3, 2
soft blockages at the gain channel's mouths (30 um)    2, 2, 3
the same at 45 um                                      1, 2
blockages at the history and lane mouths' corners too  2, 2, 4
Metal2 and Metal3 0.2 to 0.3, Metal5 0.05 to 0.1       1 to 6
four rounds of padding and placing the cells by each   unchanged
overflowed gcell, in the route stage
a full global route of 150 or 200 rounds, or with no   unchanged
critical nets
=====================================================  ==================

The gcells that stay are at the passage between the two lower gain macros (x = 1,656 um, y = 619 um), at the gain channel's west mouth by the corridor, and at the corner of the east history macros by the corridor (x = 1,253 um, y = 1,354 um, a gcell of five tracks beside the macro). Routed with no reserve at all, the router still counts one of them over (21 tracks, 22 nets), so the reserve is not the cause: the passages are at capacity in the router's model of the fixed floorplan. Detailed routing of the trials with up to three such gcells ended with no violation.

The route stage of stepping D therefore goes on with at most five gcells over, against stepping C's 120, and keeps Metal3 at 0.25 and the gain channel's soft blockages. Zero overflow, as planned, is not met and stays open.

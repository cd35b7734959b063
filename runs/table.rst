Run table
=========

Every run below is the full-size design at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and 0.2 ns setup uncertainty. Runs 1 to 15 stop at global route with ideal clocks: placement timing uses placement parasitics and global-route timing the global router's, and hold and DRC are not judged there. Runs 16 and 17 are routed; their timing comes from extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 12 12 10 11 10

   * - run
     - change
     - stage
     - WNS placed (ns)
     - WNS, TNS routed (ns)
     - overflow
     - cell area (um2)
     - record
   * - 0
     - first synthesis, 30 and 20 tile columns
     - synthesis
     - -0.27 estimate
     - 
     - 
     - 800,000
     - :doc:`00_first_synthesis`
   * - 1
     - flow on the real RTL, no setup repair
     - global route
     - -2.17
     - -3.01, -247.2
     - 3,382
     - 1,006,665
     - :doc:`01_first_placement`
   * - 2
     - setup repair at placement, growth 1.32
     - global route
     - +0.25
     - -2.81, -44.3
     - 4,387
     - not recorded
     - :doc:`01_first_placement`
   * - 3
     - meter and interpolator RTL fixes, gain cluster centred, routability-driven placement
     - global route
     - +0.29
     - -2.74, -88.5
     - 3,823
     - not recorded
     - :doc:`03_macro_detours`
   * - 4
     - 160 um gain channel, registered look-ahead configuration and table word
     - global route
     - +0.35
     - -0.09, -0.09
     - 1,238
     - not recorded
     - :doc:`03_macro_detours`
   * - 5
     - 60 um gap in the gain rows, history pairs 90 um out
     - global route
     - +0.34
     - -0.01, -0.01
     - 690
     - not recorded
     - :doc:`05_corridor`
   * - 6
     - meter placement regions by instance name
     - global route
     - -1.52
     - -1.53, -135.2
     - 67,807
     - not recorded
     - :doc:`05_corridor`
   * - 7
     - corridor inside the stacks kept free of cells (run 6 reverted)
     - global route
     - +0.28
     - -1.18, -1.74
     - 226
     - not recorded
     - :doc:`05_corridor`
   * - 8
     - whole N2 gap kept free of cells
     - global route
     - +0.23
     - -1.97, -15.71
     - 941
     - not recorded
     - :doc:`05_corridor`
   * - 9
     - run 7 again, to see that runs repeat
     - global route
     - +0.28
     - -1.18, -1.74
     - 226
     - not recorded
     - 
   * - 10
     - history channel 120 um, lane channel 110 um
     - global route
     - +0.27
     - -0.23, -0.27
     - 83
     - not recorded
     - :doc:`05_corridor`
   * - 11
     - history channel 140 um
     - global route
     - +0.32
     - -0.25, -0.62
     - 41
     - not recorded
     - :doc:`05_corridor`
   * - 12
     - gap beside the N2 row kept free
     - global route
     - +0.31
     - -0.17, -0.23
     - 132
     - not recorded
     - :doc:`05_corridor`
   * - 13
     - placement density 0.55
     - global route
     - +0.28
     - -0.78, -2.95
     - 62
     - not recorded
     - :doc:`05_corridor`
   * - 14
     - east history pair 40 um further out
     - global route
     - +0.28
     - -0.18, -0.70
     - 40
     - not recorded
     - :doc:`05_corridor`
   * - 15
     - run 11's floorplan at TILE_COLUMNS = 20
     - global route
     - +0.36
     - -0.40, -0.77
     - 12
     - 981,785
     - :doc:`15_twenty_columns`
   * - 16
     - clock trees, routing, fill and GDS; first full sign-off
     - sign-off
     - 
     - setup +0.311, hold +0.065 (sign-off), 0 router violations
     - 22
     - 1,042,141
     - :doc:`16_first_route`
   * - 17
     - run 16's flow on commit e49cddc and later, overflow gate 120
     - GDS
     - 
     - setup +0.605, hold +0.031 (flow), 0 router violations
     - 85
     - not recorded
     - :doc:`16_first_route`
   * - 18
     - full sign-off of run 17's layout after the bench fix, commit 8703b52
     - sign-off
     - 
     - setup +0.473, hold +0.0035 (sign-off), 0 router violations
     - 85
     - 1,052,123
     - :doc:`18_full_signoff`
   * - 19
     - stepping B, the timing ECO on run 17's layout, two rounds
     - sign-off
     - 
     - setup +0.550, hold +0.082 at 60 ps (sign-off), 0 router violations
     - 
     - 1,062,320
     - :doc:`19_stepping_b`

Runs 6, 8, 12, 13 and 14 were reverted. Cell areas of runs 2 to 14 were not kept, because each run overwrote the last one's reports.

Floorplan
=========

The block is a rectangle of about 1.3 to 1, wider than tall, with the fourteen SRAMs in two stacks along the north and south edges, a 2 x 2 gain cluster in the central band, and a straight pass-through corridor from south to north that no macro enters. The scripts in flow/ build it by query from the synthesized netlist, so every figure below follows from the settings in ``flow/settings.tcl`` and the netlist.

Size
----

We define utilization as standard-cell area plus macro area over core area, with fill excluded. The core area follows from the synthesized cell area, the growth that scan, repair, the clock tree and hold buffers add, and the 52% target:

.. code-block:: text

   core area = (cell area x growth + macro area) / 0.52
   width     = sqrt(core area x 1.3),  height = width / 1.3

=======================  ====================  =====================================
figure                   value                 source
=======================  ====================  =====================================
macro area               782,287 um2           four 256x48, six 256x32, four 64x64
synthesized cell area    784,285 um2           first synthesis at TILE_COLUMNS = 20
growth                   1.32                  placement alone gave 1.25 to 1.26
core                     2131.68 x 1640.52 um  aspect 1.299
die                      2147.04 x 1655.64 um  7.68 and 7.56 um margins
utilization, placed      50.4%                 cells 981,785 um2 after scan and repair
=======================  ====================  =====================================

The width must also hold the widest rows, S1 and S2: two 784.48 um memories, 20 um beside the corridor on each side, and the 150 um corridor give 1759 um, which the core exceeds. The figures above come from run 15 in runs/ (commit 434ae87). The final utilization is measured on the routed database, where the clock tree and hold buffers bring it toward 52%.

Macro rows
----------

Macros use R0 and MX only, lie on the site grid and are FIRM. Their pins are all on the macro's bottom edge in R0, so MX turns them to face north.

=====  ==========================================  ===========  ======================================
row    west of the corridor / east of it           orientation  faces
=====  ==========================================  ===========  ======================================
N1     ``u_hist_ram[0]`` / ``u_hist_ram[1]``       R0           south, into the history channel
N2     ``u_hist_ram[2]`` / ``u_hist_ram[3]``       MX           north, into the history channel
G      ``u_gain_ram[0]``, ``u_gain_ram[1]`` above  R0           south, into the gain channel
G      ``u_gain_ram[2]``, ``u_gain_ram[3]`` below  MX           north, into the gain channel
S3     ``u_orec_ram[0]`` / ``u_orec_ram[1]``       MX           north, into the band
S2     ``u_lin_ram[1]`` / ``u_lin_ram[3]``         R0           south, into the lane channel
S1     ``u_lin_ram[0]`` / ``u_lin_ram[2]``         MX           north, into the lane channel
=====  ==========================================  ===========  ======================================

S3 stands 2 um off S2, back to back: the two rows' Metal4 supply pins touched along a shared edge. Each row is split about the corridor with 20 um beside it, except the history rows, whose pairs stand a further 90 um out. The gain cluster is centred in the room east of the corridor.

Channels and gaps
-----------------

The widths were set from the global-route congestion maps of the first full-size runs (runs/ records 1 to 15):

=====================================  ========  =====================================================
channel or gap                         width     reason
=====================================  ========  =====================================================
history channel, N1 to N2              140 um    its mouths beside the corridor ran out of Metal3 at 100 and 120 um
lane channel, S1 to S2                 110 um    the same at 90 um
gain channel                           160 um    the interpolator did not fit 80 um, and nets that crossed the upper gain macros detoured around them
gap between the gain macros of a row   60 um     vertical nets between the channel and the band overflowed at 20 um
history pairs from the corridor        +90 um    the N2 row's gap at the corridor overflowed beside the pass-through bus
corridor                               150 um    312 tracks each on Metal2 and Metal4, 147 of them for the pass-through
=====================================  ========  =====================================================

Inside the two stacks the corridor holds no cells, so it carries only the pass-through bus and the stacks' own exits. Its foot and head, 80 um each, hold the two pass-through flop stages by their pins. Macros keep a 20 um halo except along the shared channels, and cells placed in a pin channel get two sites of padding on each side, which keeps room for stepping B's buffers.

Pins
----

=========================================================================  =====  ==================================
ports                                                                      edge   where
=========================================================================  =====  ==================================
``la_*``, ``dv_*``, ``clk_core``, ``rst_core_n``                           west   within the central band
``cv_*``, ``ahb_*``, ``irq``, scan and test, ``clk_fab``, ``rst_fab_n``    east   within the central band
``fsi_*``, ``clk_fs``, ``rst_fs_n``                                        south  at the corridor's foot
``fso_*``                                                                  north  at the corridor's head
=========================================================================  =====  ==================================

Horizontal pins are on Metal3 and vertical ones on Metal2 and Metal4. Signals route on Metal2 to Metal5. Global routing keeps 40% of Metal2 and Metal3 and 15% of Metal4 and Metal5 in reserve, and up to 120 gcells may stay over that adjusted capacity before detailed routing, because the router has routed every such layout with no violation (runs/ records 16 and 17).

Power grid
----------

- Metal1 rails follow the rows and join the TopMetal1 straps by stacked vias, with one row of TopVia1 cuts, because a second row abutted the stacked vias of the other straps.
- TopMetal1 straps run vertically, 2.2 um wide, a VDD and VSS pair every 75.6 um. They are the block's supply pins.
- Metal5 straps run horizontally, 2.2 um wide, VDD and VSS alternating every 34.02 um, each on a rail of its own net.
- Over each SRAM, Metal5 straps every 12 um cross the memory's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1.
- TopMetal2 belongs to the chip, and the block is fed where the chip's TopMetal2 straps cross its TopMetal1 straps (:doc:`integration`).

Scan
----

Every flop is swapped for its scan twin after the floorplan and before the grid. After global placement ten chains are stitched by location in serpentine bands: eight on clk_core, one on clk_fab and one on clk_fs. A synchronizer's first stage is stitched just ahead of the flop that it feeds, so no chain ends on it. The floorplan check traces every chain through repair buffers and inverter pairs.

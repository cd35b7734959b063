Run 1 and 2: first full-size placement
======================================

The flow took the real RTL through floorplan, grid, scan swap, placement with scan stitching and global route in under a minute. Placement ran only ``repair_design``.

Placed timing at the slow corner missed by far, with 571 failing endpoints and TNS -579 ns:

==================  =========  =========
unit                endpoints  worst (ns)
==================  =========  =========
gain_interp         428        -2.17
frame_ctrl          14         -0.94
u_meter_out         38         -0.76
gain_ctrl           40         -0.57
u_meter_in          24         -0.52
pixel_limiter       6          -0.27
u_lin_ram[2]        2          -0.22
==================  =========  =========

The worst path ran 41 cells and 8.75 ns from the delayed input's SOF flop through the interpolator's raster position, segment decision and flush into its producer and queue registers::

   dv_user_q[0]/Q (sg13g2_sdfrbpq_2)          0.742
   ...                                        41 cells
   u_gain_interp.queue[33]/D                  8.752   required 6.586   slack -2.166

The others were a 30 x 9 partial product of the meter's normalizer in one stage, and paths from the corrected-output flops by the east edge into the sweep start (through frame control) and into the output meter's SRAM pins.

Fixes:

- RTL: the interpolator's short-line flush is registered and its queue became a ring, so no beat input reaches a producer or queue register; the meter registers its beat on entry and splits the normalizer into four partial products; frame control takes the corrected stream's open state through a flop; the limiter takes ancillary beats at unity gain.
- Flow: ``repair_timing -setup`` with a 0.05 ns margin after ``repair_design`` at placement.
- Floorplan: the growth allowance went from 1.25 to 1.32, because placement alone reached 1.26 and the check found 52.1% utilization before the tree.

Run 2, with the repair alone, read +0.25 ns at placement but -2.81 ns at global route, with 4,387 overflowed edges, so placement's estimate could not be trusted here (:doc:`03_macro_detours`).

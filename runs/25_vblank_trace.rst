Run 25: trace of vblank_zero
============================

``make bench`` failed on vblank_zero at release 1.0 in both simulators. 24 corrected beats of the delayed frame after the third short blanking, the first at its SOF beat, matched none of the outcomes that the blanking rule allows. We traced the run signal by signal with ``make trace-vblank``, which dumps the interpolator's first cell, the token, the sweep's end and gain bank 0's pin registers, and prints every clock edge at which one of them changes (``runs/trace/``, written by that target).

On release 1.0 (``runs/trace/vblank_zero_release_1.0.txt``, times in ns):

=========  =====================================================================================
time       event
=========  =====================================================================================
364164.8   delayed SOF after a blanking of 16 cycles. No new token is visible, so the frame reuses half 1 and counts a late sweep. The read between frames has just filled ``first_word0`` = 3e023f01
364279.1   the sweep starts beside that open frame (``open_after`` high, so no read between frames runs)
364336.2   the sweep writes word 0 of bank 0, half 0 (mask 0000ffff, data 3d03)
365129.0   the sweep ends (``done``). The token of half 0 is published at the next edge and is visible from 365186.1
378791.6   the earlier frame's last beat and the next SOF meet with no idle cycle. ``open_after`` falls only at the SOF, so ``preread_stage`` is 0 and no read has landed since the write
378798.8   the frame takes the new token (half 0) and latches ``top_gain0`` = 3f01, the corner of the sweep before, where the memory holds 3d03
=========  =====================================================================================

The first two segments of every top line start from ``top_gain0`` and ``top_gain1``, so the first cell of the frame carried the older sweep's gains while the rest of the frame carried the new token's. These are the 24 beats that failed. The read between frames needs 4 cycles after the frame closes to land, which is why 5 idle cycles passed and 4 did not. A frame that closes early keeps ``open_after`` high until the next SOF, so after an early close no read runs at all.

The same testbench on RTL 1.1 (``runs/trace/vblank_zero_rtl_1.1.txt``) shows ``first_word0`` change to 3e023d03 at 364343.4, the edge at which the write lands, and the frame at 378791.6 latches 3d03. The run passes.

The trace decided the change of release 1.1: the corner registers take the writes to word 0 of banks 0 and 1 under their bit mask. A rule that waited for a read between frames would not serve, because after an early close no such read runs.

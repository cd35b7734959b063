Run 30: short_source on release 1.1's RTL
=========================================

Release 1.1's specification claimed that no stream can stop the sweeps and listed one open case, both streams short of the counted height in step. Release 1.2's bench run ``short_source`` drives that case for a whole episode. We ran it with release 1.2's testbench and model on release 1.1's RTL (``build/release_1.1/rtl``) in both simulators, at commit 52b663c's patch. Both fail at the same line:

.. code-block:: text

   ERROR 181906.600 ns: AHB read 004c: 00000003, model 00000103 (mask ffffffff)
   ERROR 181926.600 ns: AHB read 0050: 00000001, model 00000003 (mask ffffffff)
   ERROR 182006.600 ns: 16 x 4 tiles, delayed frame 6 at offset -32: 0 late sweeps counted (EVENTS 00000003, then 00000003), where 1 are due
   BENCH FAIL

Delayed frame 6 is the first of the episode, one line ahead of the look-ahead SOF. Release 1.1 counts its late sweep at the next delayed SOF and not at the early close, so its count lags by one from there, and ``+test=reset_fs +then=short_source`` fails the same way.

In one simulator, with the error limit lifted and each part run on its own in a copy of the bench, release 1.1 shows these misses:

==============================  ==============================================================================
part                            release 1.1
==============================  ==============================================================================
16 x 4 tiles, episode           sweeps beside the delayed frames one cycle after the look-ahead SOF (the
                                violation count grows), so each later frame carries the previous frame's gains
16 x 4 tiles, recovery          delayed frames M - 1, M and M + 1 differ in 166, 192 and 176 beats, the late
                                count keeps growing, pairing returns at M + 2
16 x 64 tiles, recovery         the late count keeps growing after M (EVENTS 0x0905, then 0x0A08)
stale row, 64 frames            row 2's gain words read 0x0040_0000 and its integrators 0xC000 (the floor),
                                where 0x8000_8000 and 0 are due
order at a counted end          the delayed SOF on the counted-end beat counts no late sweep, and the one a
                                cycle after the look-ahead SOF, with a look-ahead beat in that cycle, gets a
                                sweep beside it
sweep over an early close       EVENTS 0x0001 inside look-ahead frame N + 2 where 0x0101 is due
==============================  ==============================================================================

The cause is in ``frame_ctrl``. Release 1.1 sets ``beside_q`` at a delayed SOF when a sweep is pending and the look-ahead side is closed or has taken only its SOF beat, and clears it at any look-ahead close, so under a source that never reaches its counted end it sweeps beside the delayed frame only when the delayed SOF comes after the early close and before the next look-ahead beat. It also takes ``la_sof_only_q`` from the cycle before, so it treats a look-ahead beat in the cycle of the delayed SOF as if it came later, where the model takes it first. At every other phase the pending sweep is replaced at each close. After ACTIVE is written the delayed frames keep the taller height of the last token and never close at their counted end, so a sweep starts only where a delayed SOF finds the look-ahead side closed or at its SOF beat. With the delayed stream one line behind that came two frames late, and with it one line ahead not within the test.

Release 1.2's change (``eco/release_1.2.patch``) is in run 31, and the same bench passes on RTL 1.2 in both simulators (run 32). The logs were kept in the build folder only.

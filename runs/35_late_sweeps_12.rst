Run 35: release 1.3's bench on release 1.2's RTL
================================================

Release 1.3's testbench and model were written from the late-sweep rule (specification, Late sweeps) before the RTL changed, and run on release 1.2's RTL in Verilator (release 1.2's copy of the RTL with release 1.3's ``tb/`` and ``model/``, seed 1). The four runs that carry the rule's cases fail, and every other run passes. With the error limit lifted, every error is on a count: EVENTS or IRQ_STATUS read through the bus, or a step's count in vblank_zero. No corrected beat differs, so releases 1.2 and 1.3 correct the video alike in these runs.

==============  =========================================================================  ===========================
run             first error on release 1.2                                                 errors, limit lifted
==============  =========================================================================  ===========================
pairing         AHB read 004c: 00000003, model 00000103, after the first dropped copy      59 (55 bus reads)
early_close     AHB read 004c: 00000103, model 00000203, in the case after a sweep         55 (51 bus reads)
                beside the closing frame
vblank_zero     gap 0 stretch 10: B took an older token, so 2 late sweeps are due over     312 (311 step counts)
                the step, counted 1 (EVENTS 00001519)
short_source    AHB read 004c: 00000503, model 00000403, after delayed frame 10 at 32      301 (281 bus reads)
                cycles past the early close
==============  =========================================================================  ===========================

The causes follow release 1.2's rule, which counted at a delayed SOF that found no token visible and at the early close of an enabled frame:

- A delayed SOF that takes an older token that was never taken counted nothing in release 1.2 (early_close, vblank_zero, and the delayed-only short source of short_source, which counted its first frame only).
- A delayed frame whose own sweep still ran at its SOF counted nothing once a later look-ahead frame had closed early since that sweep started (short_source, the running-sweep phase).
- A frame whose delayed SOF came 32 cycles after its early close was counted at the close in release 1.2. The rule decides it at the SOF, after that close's status copy (24 cycles), so EVENTS after the frame read one more than the rule gives, and one less after the next (short_source).

The same runs pass on RTL 1.3 (``make bench-13``, both simulators). The logs of this run are not kept in the repository; the commit that added the bench (de45a97) names the first error of each.

Run 40: releases 1.0 to 1.3 rebuilt after the main line's move
================================================================

Commit 9d07551 moved the main line's RTL, testbench and model to release 1.3 and made every earlier release a copy, with the later patches in eco/ taken back, newest first. Release 1.0 got its own file list and design file (``eco/design_1.0.json``), and each design file names its own copy's model. Run 40 checks that the move changed no released layout.

Run 40 is ``make eco-b13 LAYOUT_THREADS=8 SYNTH_THREADS=4`` from a fresh clone of 9d07551, with ``build/`` a link to an empty folder and the make pinned to eight cores by ``taskset``. It made the release 1.0 and 1.3 copies, synthesized release 1.0 from its copy, built stepping A 1.0, ran the ECOs of releases 1.1, 1.2 and 1.3 and stepping B's ECO on stepping A 1.3. It ended with exit 0 in 163 s. Every routed DEF is the same, byte for byte, as run 37's:

==============================  ================================================================
routed DEF                      sha256, run 40
==============================  ================================================================
stepping A 1.0                  d433083a6717a9f18da7b4e3edd941a385357123ba95deedca53952bf7d847a8
stepping A 1.1                  10ed712990538af700c2a766943e03c940100750f36ea4b289e8e10667c46553
stepping A 1.2                  6fd6428fcae9cfd4524b2ac26aecd54b970587cc404dc1279b1b3c073a5ab105
stepping A 1.3                  721944f22eda9bb60dd8ac0ca5a4f817f837993476f915ca433f59232b96470d
stepping B 1.3                  e38f8519316032ea4cea8e1e2d654e3aa2d71dbea5d601de27ec5feef03ac339
==============================  ================================================================

The sign-off command did not run in run 40. Run 41 took its power check on the stepping A 1.3 layout of this build.

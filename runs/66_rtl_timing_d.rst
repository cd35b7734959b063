Run 66: RTL changes for the long paths at 6.734 ns
==================================================

Run 65's trial routes put the table access return and three other die-crossing paths under +0.32 ns at the slow corner. We changed the RTL in two rounds, each measured by the same trial route (``make route-d paths-d`` with release 2.1's spare step and ``TRIAL_OVERFLOW_LIMIT`` up to 20) on RTL 2.2 with the changes, in a worktree of 176d060. The changes are in ``eco/release_3.0.patch`` from c63dfbc. Every change was run through the locked bench at 6.734 ns and 7.142 ns in both simulators (15 of 15 each).

Changes
-------

=====================================================  ==========================  ==============================
change                                                 path                        cycles
=====================================================  ==========================  ==============================
table access return: the memory and half select is     ``tbl_kind_q`` to           unchanged
decoded from ``tbl_*_q[1]`` into 22 flops, one per     ``tbl_rdata_q``
memory and half, and the fourteen-way multiplexer is
an AND-OR of their outputs
register bridge: ``access_kind`` and ``access_bank``   ``access_address`` to       unchanged
flops, decoded from the held address with              ``u_gain_ram[2].wdata_q``
``access_address``
one initialization flag per memory bank, each a copy   ``init_active_q`` to        unchanged
of ``init_active_q``                                   ``u_orec_ram[0].ren_q``
luminance meters: the lane memories' read data         lane memory to              the meters' results one clk_core
registered before the linearization                    ``linear_value``            cycle later
(``LOOKUP_STAGES`` 3 to 4)
gain interpolator: the two word selects decoded into   token column to             unchanged
8 flops with the last token stage                      ``blend_difference``
=====================================================  ==========================  ==============================

A third try, forming the slope product before the meter's entry register and only the base add after it, gave a ripple add and ``linear_value[16]`` at -0.295 ns routed, and was backed out.

Slack
-----

Placed, post-tree and routed slack in ns, at the slow corner, of the worst endpoints:

======================================  =======================  =======================  =======================
endpoint                                RTL 2.2 (run 65)         first round              second round
======================================  =======================  =======================  =======================
``tbl_rdata_q[10]``                     1.116 / 1.161 / 0.031    over 0.6 routed          over 1.5 / 1.496 / over
                                                                                          0.6
``u_gain_ram[2].wdata_q[28]``           1.084 / 0.668 / 0.302    over 0.6 routed          over 0.6 routed
``u_orec_ram[0].ren_q``                 1.139 / 0.755 / 0.356    over 0.6 routed          1.004 / 1.203 / over 0.6
``u_meter_in.linear_value``, worst      0.130 / 0.839 / 0.441    0.743 / 0.847 / -0.057   0.781 / 0.678 / 0.097
``u_meter_in.linear_value[9]``          -                        0.743 / 0.847 / -0.057   1.025 / 0.846 / 0.556
``u_gain_interp.blend_difference[15]``  over 0.6 routed          0.636 / 0.800 / over     0.165 / 0.689 / 0.398
                                                                 0.6
routed worst                            +0.031                   -0.057                   +0.097
======================================  =======================  =======================  =======================

Each round fixed the paths it was aimed at, and each time the draw of the placement put another long net first. The paths that remain lose 0.9 to 1.2 ns between the post-tree estimate and the route, on nets of 0.10 to 0.18 pF driven by a scan flop or an ``inv_1`` or ``buf_1``. No further change that keeps the cycles was found for them, so +0.32 ns on the trial route is not met after three attempts and stays open, with +0.097 ns as the best trial.

Release 3.0's own build (run 67) gives the figures on stepping D's spares.

Cycles
------

The meters' extra stage moves every figure that counts on their results by one cycle, and none that the interface states:

- A look-ahead beat reaches the tile history 15 cycles after its register instead of 14, so the new look-ahead frame still cannot complete a tile before the sweep beside it starts (Frame pairing).
- Inside each meter a tile record is now last read 9 cycles after its tile completed. Tiles of one parity complete at least 8 cycles apart, so the next write still lands after that read, and the meter's assertion covers it.
- The output meter writes its records 17 cycles after the delayed beat, against the 32 of the VBLANK_MIN table, and AREA and VIOLATION are taken with 8 cycles to spare instead of 9.
- The pixel path's six cycles, the token's 8 cycles, the sweep's start within 30 cycles and the initialization pass are unchanged.

The equivalence of the first round's changes to RTL 2.2 was checked with ``scripts/rtl_miter.sh`` for only about four cycles, short of the six to ten that a table access takes to reach the bus, and the meter's stage changes the cycles, so the locked bench is the check of record. The gain interpolator's select flops had no formal check.

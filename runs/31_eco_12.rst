Run 31: the functional ECO of release 1.2
=========================================

Release 1.2's change (``eco/release_1.2.patch``) touches ``frame_ctrl`` only: a new register ``closed_early_q``, a new next-state function for ``beside_q`` and for the eight bits of ``late_count_q``. ``flow/eco_a12.tcl`` writes it into stepping A 1.1's routed database, which this session rebuilt from a new checkout with release 1.1's flow. Its routed DEF has run 27's sha256 (10ed712990538af7...), and release 1.0's stepping A under it also has run 23's (d433083a6717a9f1...).

The script finds the registers by their synthesized names, builds the new logic from their outputs gate by gate, and takes the counted end from the next state of the look-ahead position's open register, since synthesis left no net for it. It removes the old input cones of the nine reconnected registers (41 cells), places each new gate at the mean of the cells it connects to, repairs only the changed nets, legalizes with the old cells locked, and walks every chain to write the new chain list.

=======  ====================================================  ===============  ============  =================================
attempt  what changed                                          slow setup (ns)  moved         outcome
=======  ====================================================  ===============  ============  =================================
1        new gates at one point, register on beside_q's leaf   -1.053 changed   not reached   the chain walk stopped at an
                                                                                               inverter pair on a scan net
2        gates placed between their registers, the walk        -1.164 changed,  4 (0.01%)     sign-off fanout failed: the new
         crosses inverter pairs                                +0.529 final                   register made clkbuf_leaf_167 9
3        the register on the nearest leaf with fewer than 8    +0.483 final     4 (0.01%)     slack and electrical passed
         sinks (leaf 151, 206 um away), chain 3 grows by one                                  (sign-off setup +0.361 ns)
4        RTL: one late sweep a cycle at most, a running sweep  -0.619 changed,  2             the late path from la_valid_q
         counts only while no frame closed since it started    +0.180 final                   through la_end left 0.18 ns
5        each late-count bit made for both values of la_end,   +0.450 changed,  0             no setup repair needed
         la_end picks one at the register                      +0.653 final
=======  ====================================================  ===============  ============  =================================

The path of attempt 4 ran from ``la_valid_q`` through the next state of ``u_la_position.open_q`` (3.3 ns, the height compare behind the open register), the counted end, the pending-sweep select, the late decision and a ripple of the count to ``late_count_q[4]``. In attempt 5 the counted end passes one inverter, one AND3 and a MUX2 before the count registers, and the change leaves the start's own worst path (+0.653 ns) as the worst.

Repair in attempt 5 added 8 buffers, all for limits (3 for transition on ``late_count_q[0]`` and two count sums, 5 for fanout on the open register, ``reset_n``, ``late_step`` and ``la_end``). The slow corner stayed positive, so no setup repair ran, and no hold buffer was needed. The ECO log of attempt 5:

.. code-block:: text

   change: register u_frame_ctrl.closed_early_q on clock leaf clknet_leaf_151_clk_core (7 sinks before), scan enable net3230, ahead of u_frame_ctrl.u_la_position.y_q\[2\]$_DFFE_PP_, 206.2 um from u_frame_ctrl.beside_q
   change: 128 cells added, 41 removed, 9 register inputs reconnected
   chain: 3 clk_core 1090 -> 1091
   unit: repair added 8
   unit: repair resized 8
   unit: u_frame_ctrl added 128
   eco: 136 cells added, 41 removed, 0 moved (0.00% of 55330), 8 resized, 213 nets rerouted
   final slow: setup WNS 0.653 TNS 0.000, hold WNS 0.163 TNS 0.000 ns
   final fast: setup WNS 2.486 TNS 0.000, hold WNS 0.074 TNS 0.000 ns

The netlist was proved equal to RTL 1.2 (``make equivalence-a12``), and stepping A 1.1's netlist against RTL 1.2 gave NOT-EQUIVALENT with 39 points on registers without a partner (``make test-equivalence-a12``, the proof's failing case). ``make frozen-a12`` found the 14 SRAMs and the VDD and VSS wiring unchanged against 1.1, and ``make netlist-changes-12`` lists the cells and nets by unit.

A full sign-off run of ``anteater_a12`` on attempt 5, without ``--record``, passed 29 checks (setup +0.559 ns, hold +0.056 ns) and failed two: record, which needs ``--record``, and frozen, whose clock-tree item named the new register as an added sink. The configuration now excepts that register by name, with the reason, since the leaf connection of an added register is the one change the tree may take.

Hand-made mutants of the new logic run through the bench (``make pairing-mutants``). In the first pass three of six survived the first version of short_source: a delayed SOF on a close's beat judged before the close, a look-ahead beat in the delayed SOF's cycle ignored, and the two late counts of one cycle merged into one. The rule was then changed so that the two never count in one cycle (attempt 4), which removes the last mutant's case, and a new mutant took its place: a running sweep counted after a newer frame had closed early. short_source gained the order cases at a counted end and a sweep running over an early close, and each of the three then failed it, in the simulator runs on mutated copies. The whole set runs in ``make signoff`` (run 32).

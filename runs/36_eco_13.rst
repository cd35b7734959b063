Run 36: the functional ECO of release 1.3
=========================================

Release 1.3's change (``eco/release_1.3.patch``) touches ``frame_ctrl`` only: eleven new registers that pair delayed frames with look-ahead frames and a new next-state function for the eight bits of ``late_count_q``. The base is stepping A 1.2's routed database as release 1.2's flow builds it, in the build of run 32. Its routed DEF has run 32's sha256 (6fd6428f...), and this session rebuilt nothing under it.

Release 1.2's ECO built its gates by hand. Release 1.3's logic is larger, so ``scripts/eco_cones.py`` reads RTL 1.3's synthesized netlist, follows the D pin of every changed or new register back to register outputs and ports, and writes the cells and cut points as Tcl data. ``flow/eco_a13.tcl`` copies the cells into the database, finds the cut points by register name, reconnects the D pins, removes the old cones that lose their last load (77 cells), and repairs only the changed nets.

=======  =======================================================  ==============  =============  ====================================
attempt  what changed                                             slow setup      fast hold      outcome
                                                                  (ns, flow)      (ns, flow)
=======  =======================================================  ==============  =============  ====================================
1        new flops on the nearest clk_core leaf with fewer than   not reached     not reached    stopped: every leaf near the frame
         8 sinks                                                                                 controller drives 8
2        any leaf with room, anywhere (the clock-gate leaves 0,   -1.353          +0.003         ``token_wait_q[1]`` to
         1 and 2), 372 cone cells                                                                ``unpaired_q[1]``, 45 stages; the
                                                                                                 capture leaf arrives 0.77 ns early
3        RTL: the decision in parallel form, the tags follow      +0.146          -0.026         repair resized 167 old cells for
         ``running_q`` and ``token_wait_q`` (355 cells)                                          hold; a ``gain_interp`` path fell
                                                                                                 from +0.84 to +0.15 ns; 133 moved
4        old cells marked do-not-touch during repair              +0.302          -0.026         0 moved; hold short in ``u_meter_in``
                                                                                                 behind a delayed clock gate
5        each new flop at its leaf's driver                       +0.395          +0.010         scan inputs after the new flops short
6        a delay cell on the scan input after each new flop       +0.319          +0.071         sign-off: B hold -0.0076 ns at 60 ps
7        a larger delay cell (``dlygate4sd3``)                    -0.125          +0.072         setup repair stopped after resizing
8        setup repaired again while under 0.15 ns                 +0.192          +0.072         sign-off setup +0.039 ns on A
9        setup repaired on the routed layout, extracted as        +0.375          +0.039         sign-off setup +0.262 ns on A,
         sign-off extracts it                                                                    +0.279 ns on B
=======  =======================================================  ==============  =============  ====================================

The leaves with room are few. Of the 899 clk_core leaf nets of stepping A 1.2, 886 drive 8 sinks. The 13 with fewer drive clock gates and tree buffers, and their sinks' clocks arrive at 1.49 to 1.70 ns at the slow corner, against about 2.1 ns at the flop leaves, except ``clknet_leaf_30`` (2.05 ns), which has one free sink. The new flops therefore take leaves 0, 1 and 2, which clock the meters' clock gates, and are launched and captured 0.6 to 0.8 ns before the frame controller's other flops. Attempt 2 placed them near their logic, 600 to 860 um from the leaf drivers, and the longer leaf wires delayed those clock gates enough to break hold in ``u_meter_in`` (attempt 4). From attempt 5 each new flop sits at its leaf's driver and the cone's gates settle between it and the cut points.

The deep path of attempt 2 came from the first form of the decision, a chain of 2- and 3-bit sums (the queue length after the SOF, the pair's stamp, the token's distance, the queue left). Attempt 3 computes the pair for every queue length at once from the registers and lets the close and the delayed frame's end select last. The stamps of the sweep and the token follow ``running_q`` and ``token_wait_q == 7`` in place of the sweep's start and end, which took the sweep-start logic (341 cells of cone) out of the copy.

Sign-off read the late-count path of attempt 8 at +0.039 ns where the flow's extraction read +0.192 ns. The flow's extraction has no cut resistances and no corner scale, while sign-off extracts with the PDK's cut resistances and scales the capacitance by 1.12 at the slow corner. Attempt 9 extracts the routed layout the same way and resizes the new cells on the changed nets to 0.15 ns (13 nets rerouted), from -0.080 to +0.156 ns on those parasitics. Splitting the shared steps into ``flow/eco_steps.tcl`` afterwards left both routed DEFs byte for byte the same (sha256 adb9dbb6... and 1c01ba8a...).

The ECO log of attempt 9:

.. code-block:: text

   change: 388 cells added, 77 removed, 19 register inputs reconnected
   chain: 4 clk_core 1088 -> 1099
   unit: repair added 208
   unit: u_frame_ctrl added 377
   eco: 585 cells added, 77 removed, 0 moved (0.00% of 55425), 0 resized, 707 nets rerouted
   routed slow: setup WNS -0.080 TNS -0.080, hold WNS 0.223 TNS 0.000 ns
   rerouted slow: setup WNS 0.156 TNS 0.000, hold WNS 0.223 TNS 0.000 ns
   eco: 585 cells added, 77 removed, 0 moved (0.00% of 55425), 0 resized, 720 nets rerouted
   final slow: setup WNS 0.375 TNS 0.000, hold WNS 0.213 TNS 0.000 ns
   final fast: setup WNS 2.488 TNS 0.000, hold WNS 0.039 TNS 0.000 ns

The netlist was proved equal to RTL 1.3 (``make equivalence-a13``), and stepping A 1.2's netlist against RTL 1.3 gave NOT-EQUIVALENT (``make test-equivalence-a13``). ``make frozen-a13`` found the 14 SRAMs and the VDD and VSS wiring unchanged against 1.2, and the scan shift run passed all ten chains with chain 4 at 1,099 flops.

The first clean ``make signoff`` of release 1.3 failed sign-off's parasitics check on stepping A: 49 of 56,816 loaded nets had no or partial parasitics, the three clock leaves of the new flops among them. The timer warned ``net u_frame_ctrl.token_tag_q\[2\]$_DFFE_PP_ not found`` for the SPEF's pins of the new flops. The script had named them with plain brackets, where the database keeps a bus bit's brackets escaped (``late_count_q\[0\]``), so the extracted names matched no pin. Release 1.2's one new register had no bracket. The script now escapes the brackets of every new register, tie cell and net, and that run was stopped and started again from a new commit. The layout is otherwise the same: the ECO logs read as before, line for line.

Stepping B
----------

``flow/eco_b13.tcl`` is stepping B's ECO with one more stage. After routing it extracts as sign-off does, reads the worst transition, and mends every pin over 0.80 ns with ``repair_design`` before routing the changed nets again. On stepping B 1.2 the net into ``rebuffer12198/A`` routes 1,379 um around the SRAM column at x = 1,171 um, where its Steiner estimate is about 400 um, and an ``sg13g2_inv_2`` drives it (0.27 pF at sign-off, 0.18 pF at the placement estimate). The first trial on stepping A 1.3 read 0.820 ns after routing and 0.782 ns after the stage (2 nets rerouted). On attempt 9's stepping A the routed layout read 0.776 ns, under the repair's aim, so the stage measured and changed nothing. ``scripts/transition_target.tcl`` read 0.7705 ns on the trial's slow parasitics against the 0.85 ns target, and 0.8957 ns on stepping B 1.2's sign-off parasitics of run 32, where it failed.

Hand-made mutants
-----------------

Twelve mutants of release 1.3's frame controller run through short_source, early_close, vblank_zero, pairing and raster (``make pairing-mutants-13``). In the first pass four survived: the early-close mark stuck at 0, the unpairing of a waiting delayed frame lost, no waiting for the close, and no three-frame window. The bench then gained two delayed copies inside the first look-ahead frame after a core reset, a delayed stream paused for four look-ahead frames, and a delayed SOF in the idle cycle after an early-closing SOF. Each of the twelve then failed at least one run.

Run 49: spare cells in stepping C
=================================

Run 49 is the set of layouts that placed release 2.1's spare cells, from ``make place-c21`` to ``make gds-c21`` in the integration checkout at 1f9ec00 and the edits before it, with 8 layout threads. Synthesis is release 2.0's, and the floorplan and grid stage gave release 2.0's DEF byte for byte (sha256 50a89a58..., as run 44). The derivation of the spares' count and kinds is in the specification, Spare cells. A whole sign-off run of the last layout closed it.

Placement step
--------------

The first two tries stopped in the step. A gate set ``dont_touch`` before its inputs were tied cannot be connected (ODB-0369), so the step now connects every cell of a group first and marks the gates and ties after. The database calls a DEF FIXED cell FIRM, which the step now sets.

The third try placed all 42 groups, but some far from their registers. The step kept the whole corridor column clear, and the controller's registers stand in that column in the band between the macro stacks, where the corridor has no blockage. Starting each group at its cluster's centre also put the pixel limiter's group between two clusters of its registers. Two changes followed: the corridor is kept clear only along its blockages, out to the core's edge where the pass-through stages sit, and each group starts at the register nearest its centre. A unit with fewer than four ungated registers for each group (the predictor with one, the register side with 13) takes its gated registers as well.

=====================  ==================================  ==================================
unit                   nearest own register, third try     after the changes
=====================  ==================================  ==================================
``u_gain_ctrl``        3.8 to 94.0 um                      7.3 to 19.3 um
``u_reg_bridge``       4.5 to 24.1 um                      7.3 to 20.7 um
``u_pixel_limiter``    161.9 um                            20.7 um
``u_out_format``       71.5 um                             17.2 um
``u_frame_ctrl``       4.8 to 11.4 um                      unchanged
=====================  ==================================  ==================================

The distances are from each group's first cell to the nearest non-spare register of its unit, read from the placed DEF.

Leaves
------

After the tree the spare flops' first report found 13 of 48 flops on leaves that another unit owns by its register count, for instance both of ``u_meter_out``'s on a leaf left by the controller's reserve sinks, and five of the register side's, among them on leaves of the frame controller, the predictor and ``u_orec_ram[0]``. The tree builder clusters sinks by place, so a flop takes the leaf of the registers that stand nearest, and every one of those leaves was ungated, on clk_core and within the clock's arrivals. The spare check now fails a flop on a gated leaf, more than 40 um from its unit's registers, or outside the clock's arrivals, and reports the share on leaves of its own unit.

Routing
-------

The route stage stopped on opening its congestion report: with no congested gcell the router writes none. Release 2.0's layout always had one or two gcells in the report. The stage now opens an empty report before the global route, as the global-route stage already did. Release 2.0's layout, routed again with that change, gave run 44's routed DEF (dbbabbc3...).

=====================================  ====================  ====================
figure (flow's own report)             release 2.0, run 44   release 2.1, run 49
=====================================  ====================  ====================
worst slack after placement            +0.39 ns              +0.44 ns
max legalization displacement          99.2 um               101.5 um
free sinks after the tree, frame ctrl  148                   90
free sinks, controller                 146                   79
free sinks, predictor                  20                    16
free sinks, register side              35                    23
global route overflow                  2 gcells (reserve)    0
hold buffers after the ECO stage       1,452 (1.1%)          1,870 (1.5%)
worst transition, routed               0.693 ns              0.725 ns
=====================================  ====================  ====================

The trial sign-off of that layout (``signoff run signoff/anteater_c21.toml -j 8``, 1,013 s) passed every check but ``record``, which fails until runs/signoff.csv holds a row for ``anteater_c21``: setup +0.447 ns, hold +0.087 ns, 38.18 mW on the workload run. Structure and both netlist proofs passed with no entry for the spares.

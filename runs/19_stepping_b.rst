Run 19: stepping B, the timing ECO
==================================

Stepping B raises the hold uncertainty from 40 to 60 ps and lowers the transition limit from 1.2 to 0.9 ns, on stepping A's routed database with its clock tree, macros, pins and grid frozen. ``flow/eco_b.tcl`` reads stepping A's final database and parasitics under ``constraints/func_b.sdc``, repairs slew and hold, legalizes with every unchanged cell locked, takes the wires off every net of a new, moved or resized cell, and routes, fills and extracts again into ``build/anteater_b``.

Stepping A's layout under the stepping B constraints, flow extraction:

- 18 pins over 0.9 ns at nominal RC, the worst 0.96 ns (long read nets of ``u_lin_ram[3]`` and ``u_orec_ram[1]``), and 45 over 0.85 ns.
- Hold at 60 ps: +0.011 ns slow and +0.013 ns fast, with 11 and 52 endpoints below 50 ps.

Sign-off reads the slow corner with 1.12 times the extracted RC and read stepping A's fast-corner hold 30 ps below the flow's on the SRAM inputs. The ECO therefore repairs slew to 15% under the limit and hold to 50 ps. The first round met everything but one net::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst _36928_/B 0.9331 ns (at most 0.9)

That net is 710 um long, from ``load_slew6595`` (a buf_2) to one and4 input, and read below 0.8 ns on the flow's extraction. Repair works on global-route estimates before the nets are routed again, so its margin was raised to 25%. The second round upsized that driver to buf_4 and left no pin over 0.75 ns at nominal RC.

==============================  ==============  ==============
figure                          stepping A      stepping B
==============================  ==============  ==============
cells added / moved / resized   .               1,087 / 146 / 194
moved share of 55,716 cells     .               0.26% (limit 2%)
hold buffers, share of area     1,375, 1.47%    2,355, 2.33%
flow setup WNS, slow            +0.605 ns       +0.614 ns
flow hold WNS at 60 ps, fast    +0.013 ns       +0.083 ns
flow hold WNS at 60 ps, slow    +0.011 ns       +0.308 ns
router violations, antennas     0, 0            0, 0
==============================  ==============  ==============

The ECO's netlist is proved equal to the RTL by ``make equivalence-b``. The scan shift passes on all ten chains of the ECO's netlist. The SRAM clock lead is unchanged at 0.772 ns, since the tree is frozen, and misses the derived 0.90 ns as in stepping A.

The sign-off run on the second round, with ``--record``, gives SIGNOFF PASS with 30 checks passed::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS anteater_b: 30 passed; not applicable: rebuilt, levels, faults, record

========================================  ============================
figure (sign-off, stepping B)             value
========================================  ============================
setup WNS, func, slow / typical / fast    +0.550 / +2.135 / +2.607 ns
hold WNS at 60 ps, func, slow / fast      +0.295 / +0.082 ns
setup WNS, shift, slow                    +3.956 ns
worst transition, slow                    0.793 ns (limit 0.9)
frozen ports, logic, tree, pins, outline  0 changes
cells moved                               146 (goal at most 1,114)
IR drop, VDD / VSS                        0.089% / 0.100%
DRC markers, LVS                          0, 179,730 instances clean
utilization                               52.5%
power, workload, typical                  84.1 mW
========================================  ============================

The sign-off command counts 319 resized cells and 2,987 rerouted nets, where the ECO's own count gives 194 and 2,532, because it compares the final DEF with stepping A's, antenna jumpers and the router's repairs included.

With the chip's feed points as sources (see the record of run 18), ``signoff run --only ir`` on stepping B gives 0.093% on VDD and 0.113% on VSS.

Frozen grid and SRAMs
---------------------

The frozen check of this run left out the grid and the SRAMs. On the same two databases we then ran three more checks:

- ``signoff run signoff/anteater_b.toml --only frozen`` with ``layers = ["TopMetal1", "TopVia1"]``, the two layers that carry only the grid, gives ``PASS  frozen  8 of 8 items passed`` in 60 s, with 0 changes on both layers.
- ``make frozen-b`` (``scripts/compare_frozen.py``) finds all 14 SRAMs at stepping A's place, orientation and status, and the VDD and VSS wiring unchanged on every layer, Metal5 straps included (4,852 and 4,878 Metal5 segments, 6,009 and 6,078 TopVia1 vias). It takes 3 s.
- ``make equivalence-ba`` proves the ECO's netlist equal to stepping A's routed netlist, with 9,910 registers paired by name and 52,637 points compared, in 1.6 s.

The failing cases ``make test-frozen-b`` and ``make test-equivalence-ba`` fail as they must. The full sign-off run was not repeated with the grid layers held.

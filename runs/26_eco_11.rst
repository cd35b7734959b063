Run 26: the functional ECO of release 1.1
=========================================

Release 1.1's change (``eco/release_1.1.patch``) gives the interpolator's 64 corner registers a new next-state function and adds no register. We wrote it into release 1.0's routed database by hand in ``flow/eco_a11.tcl``, where each corner bit gets an AND2 of the bank's word-0 write and its mask bit, and a MUX2 in front of the flop's D pin, and each of banks 0 and 1 gets two NOR4 and an AND3 on its pin registers (``wen_q`` and ``addr_q``). The pin registers and corner registers are found by their synthesized names, and the stage stops if any of them is missing. Repair may act only on the nets that the change touches (344), because the first attempt, with repair open everywhere, added 513 hold buffers and 111 slew buffers on nets far from the change, which had met their limits at sign-off but not the repair's margins on extracted wires.

The ECO log, and sign-off's frozen check on the same database:

==============================  ==============  =========================
figure                          ECO log         sign-off
==============================  ==============  =========================
cells added                     268             268
of them in the change           134             
cells removed                   0               0
cells resized                   69              69
cells moved                     53 (0.10%)      53, goal at most 275
nets rerouted                   742             851
register D pins reconnected     64              
hold buffers                    577 (552 + 25)  
==============================  ==============  =========================

The two counts of rerouted nets differ because sign-off counts every net whose wires changed, which includes nets that the router moved aside. The frozen check passed on ports, clock tree, pins, pin order, outline, TopMetal1 and TopVia1 (7 of 7), and ``make frozen-a11`` found the 14 SRAMs and the VDD and VSS wiring on every layer unchanged against release 1.0. No register was added, so the chains are unchanged, and the scan shift run on the ECO's netlist passed on all ten chains in the order of release 1.0's ``scan_chains.txt``.

The ECO's paths are short. The worst hold through the new muxes is +0.28 ns at the fast corner and the worst setup +3.73 ns at the slow corner. The ECO's netlist was proved equal to RTL 1.1 (``make equivalence-a11``), and release 1.0's netlist against RTL 1.1 gave no proof (inconclusive: paired registers differ and no port showed it), as it must for a real change.

A first sign-off run failed to read the netlist, because a new cell and its output net had the same name. The cells now carry a suffix of their kind. The next runs gave, before any ``--record``:

==========================  ===============  ===============  ===============  ===============
figure                      A 1.0 (run 23)   A 1.1            B 1.0 (run 23)   B 1.1
==========================  ===============  ===============  ===============  ===============
setup, func, slow           +0.582           +0.583           +0.551           +0.614
hold, func, fast            +0.048           +0.056           +0.073           +0.074
cell area (um2)             1,043,106        1,046,161        1,052,573        1,054,776
static IR drop, worst       0.111%           0.111%           0.111%           0.111%
power (mW)                  83.7             83.7             83.7             83.7
==========================  ===============  ===============  ===============  ===============

Every check passed on both steppings except record, which needs ``--record`` (``build/signoff/a11_try2`` and ``b11_try1``). Stepping B at 1.1 is stepping B's timing ECO, unchanged, on stepping A 1.1: 1,154 cells added, 38 moved (0.07% of 55,330), 126 resized by sign-off's count, and both proofs (RTL 1.1, and stepping A 1.1's netlist with 9,910 registers paired) passed.

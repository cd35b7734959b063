Runs 59 to 64: release 2.2
===========================

Release 2.2 is release 2.1's routed database changed in the metal and via layers alone, so that the ID register reads ``0x464C_4301`` (run 58, interface ID register). These runs built it from clean checkouts, signed it off and checked that release 2.1 still builds. Every clean run had ``build/`` as a link to an empty folder under /var/cache and ``LAYOUT_THREADS=8 SYNTH_THREADS=4``, with ``SIGNOFF_THREADS=4`` in run 59 and 8 in the others.

Verdicts
--------

===  ==========================================================  ===========================================================
run  command                                                     result
===  ==========================================================  ===========================================================
59   ``make signoff``, fresh clone of fcfab82                    SIGNOFF PASS ``anteater_c22``, 30 passed; release 2.1's DEF
                                                                 22350fb2..., release 2.2's fe0e9a18...; own checks stopped
                                                                 after the first eight when run 60 began
60   ``make signoff``, fresh clone of 853adcb                    SIGNOFF PASS ``anteater_c22``, 30 passed (record written
                                                                 with ``--record``), every own check passed and each
                                                                 failing case failed as it must; duty run 25.61 mW; 3,279 s
61   ``signoff run --release`` on run 60's build                 SIGNOFF PASS ``anteater_c22``, 31 passed, record 17 of 17;
                                                                 1,612 s
62   ``make extra-drc-c22`` on run 60's GDS                      0 markers over 862 rules (sha256 of the GDS d4daddd1...,
                                                                 the hand-off's), 8,720 s beside runs 61, 63 and 64
63   ``make signoff-2.1``, fresh clone of 853adcb                SIGNOFF PASS ``anteater_c21``, 30 passed, every own check
                                                                 and failing case; routed DEF 22350fb2..., as run 51;
                                                                 duty run 25.61 mW; 3,485 s
64   ``.ci/run``, fresh clone of 853adcb, empty HOME             ci: 15 passed, 0 failed, 1,385 s, with the extra DRC run
                                                                 beside it on the same machine
===  ==========================================================  ===========================================================

Run 59 ran at fcfab82, whose route step still called the router with two options of its own (antennas by metal bridges, no timing). Commit c28c52c dropped them, so that the flow keeps to the usual commands, and the route gave the same DEF (fe0e9a18...). Run 60 is the release run at 853adcb, which also adds the unit benches to the own checks.

Figures
-------

Both clean runs built release 2.1 with run 51's routed DEF (sha256 22350fb2...) and release 2.2 with the same routed DEF (sha256 fe0e9a18...). The GDS that runs 61 and 62 read is run 60's (sha256 d4daddd1...), which the hand-off folder carries.

==========================================  =========================================  ===============================
figure (sign-off unless named)              release 2.2, run 60                        release 2.1, run 51
==========================================  =========================================  ===============================
setup WNS, func, slow / typical / fast      +0.447 / +2.184 / +2.633 ns                +0.447 / +2.184 / +2.633 ns
hold WNS at 60 ps, slow / typical / fast    +0.303 / +0.173 / +0.087 ns                +0.303 / +0.173 / +0.087 ns
output ports, setup / hold, slow            +2.100 / +0.387 ns                         +2.100 / +0.387 ns
``ahb_hrdata[9]``, setup / hold, slow       +5.380 / +1.819 ns                         +6.051 / +1.397 ns, run 63
worst transition, slow                      0.719 ns (0.725 ns in the flow's final)    0.719 ns
static IR drop, VDD / VSS                   0.109% / 0.192%                            0.109% / 0.192%
power, workload / duty run, typical         38.18 / 25.61 mW                           38.18 / 25.61 mW
frozen against release 2.1                  0 changes in 7 items, 0 cells added,       not applicable
                                            removed, resized or moved, 10 nets
                                            rerouted
logic cells of the reference synthesis      39,682 (RTL 2.2)                           39,842 (RTL 2.0)
coverage, mutants                           99.6% / 98.2%, 93.3% / 90%                 99.6% / 98.2%, 93.3% / 90%
==========================================  =========================================  ===============================

The reference synthesis of RTL 2.2 differs from RTL 2.0's by the ID constant alone, and gave 160 fewer logic cells. The layout does not use it: sign-off's ``equiv`` proves release 2.2's routed netlist, which is release 2.1's with two spares joined, equal to it, and ``rtl`` proves the netlist against RTL 2.2 (614 of 32,809 compare points on random cycles, as in release 2.1).

``ahb_hrdata[9]`` lost 0.67 ns of setup slack to the two gates and the detour, and is now the slowest read-data bit at the slow corner, ahead of ``ahb_hrdata[13]`` (+5.806 ns). The worst transition and every other slack are release 2.1's, since no other net changed more than its wire.

Excerpts
--------

From ``runs/excerpts/60_anteater_c22.txt``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   frozen base_layers: 0 changes
   frozen clock_tree: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen layer/TopMetal1: 0 changes
   frozen layer/TopVia1: 0 changes
   slack setup/func/slow_1p08V_125C: 0.4473 ns (at least 0)
   slack hold/func/fast_1p32V_m40C: 0.087492 ns (at least 0)
   electrical slew/func/slow_1p08V_125C: 0 pins over; worst u_hist_ram[3].wdata_q[32]$_DFF_P_/SCD 0.7192 ns (at most 0.9)
   SIGNOFF PASS anteater_c22: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks of run 60
--------------------

Every own check passed, and each failing case failed as it must:

====================================================  ================================================================
check                                                 result in run 60
====================================================  ================================================================
``id-trace-c22``                                      ``0x464C_4301``, bit 9, ``u_reg_bridge`` group 6
``equivalence-eco-c22``                               EQUIVALENT before the route
``test-equivalence-c22``                              release 2.1's netlist NOT-EQUIVALENT to RTL 2.2, as it must
``netlist-changes-c22``, failing case                 2 spares, 4 ties cut, 1 load moved, 0 other changes; two
                                                      swapped inputs fail
``spare-cells-c22``, failing case                     1,385 spare cells in place, 2 gates used; unlisted spares fail
``bench-22``                                          15 of 15 in Verilator and in the project's simulator
``unit-regs-22``, ``unit-model-22``                   7,797 and 631 checks, 0 errors
``bench-netlist-c22``                                 15 of 15 on the synthesized and on the routed netlist
``xreset-22``, ``test-xreset-22``                     XRESET PASS; release 2.2's reset bench fails RTL 2.1 on the ID
``xreset-netlist-c22``, ``test-xreset-response``      XRESET PASS on the netlist; the unreset response is caught
``pin-order-c22``, failing case                       every edge in the reference order; swapped pins fail
``layout-targets-c22``, ``test-layout-targets-c21``   all targets met; every bad case fails
``hold-margin-c22``, failing case                     0 endpoints below zero at 60 ps; 0.5 ns fails
``transition-c22``, failing case                      TRANSITION PASS at 0.85 ns; 0.50 ns fails
``scan-shift-c22``, failing case                      SCAN PASS through ten chains; a broken chain fails
``free-sinks-c22``, failing case                      90 / 79 / 16 / 23; the short unit and the early leaf fail
``gate-enables-c22``, failing case                    173 gates, worst enable setup +1.599 ns, hold +0.231 ns
``test-feed-points-c``, ``frame-c21``                 the DEF with no grid fails; release 2.1's grid DEF is run 44's
====================================================  ================================================================

Not checked
-----------

The changed path's hold and setup were read from sign-off's timing tables, not from a report of their own. The scan patterns were not made again. Run 59's own checks were stopped after the first eight, which run 60 ran in full.

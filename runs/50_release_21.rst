Runs 50 to 56: release 2.1
==========================

Release 2.1 is stepping C laid out again with 42 groups of spare cells (run 49, specification Spare cells). These runs built it from clean checkouts, signed it off and checked that release 2.0 still builds. Every clean run had ``build/`` as a link to an empty folder under /var/cache and ``LAYOUT_THREADS=8 SYNTH_THREADS=4 SIGNOFF_THREADS=8``.

Verdicts
--------

===  ==========================================================  ===========================================================
run  command                                                     result
===  ==========================================================  ===========================================================
50   ``make signoff-2.0``, fresh clone of 1f9ec00                SIGNOFF PASS ``anteater_c``, 29 passed, every own check and
                                                                 failing case; routed DEF sha256 dbbabbc3..., as run 44;
                                                                 2,282 s
51   ``make signoff``, fresh clone of d8b5e94                    SIGNOFF PASS ``anteater_c21``, 30 passed (record written
                                                                 with ``--record``), every own check passed and each failing
                                                                 case failed as it must; 2,650 s
52   ``signoff run --release`` on run 51's build                 SIGNOFF PASS ``anteater_c21``, 31 passed, record 17 of 17;
                                                                 1,024 s
53   ``make extra-drc-c21``                                      0 markers over 862 rules, 2,342 s
54   ``.ci/run``, fresh clone of d8b5e94, empty HOME             ci: 12 passed, 0 failed, 632 s
55   ``make signoff``, fresh clone of ad1152d                    SIGNOFF PASS ``anteater_c21``, 30 passed, every own check and
                                                                 failing case; routed DEF as run 51; 2,386 s
56   ``.ci/run``, fresh clone of aff18a8, empty HOME             ci: 12 passed, 0 failed, 626 s
===  ==========================================================  ===========================================================

Run 51's routed DEF (sha256 22350fb2...) equals run 49's, from which the pictures were drawn. Run 55 repeated the clean sign-off at the commit that holds the records, the proof attempt of run 48 and its changes to the miter builder, which the bounded check of the own checks uses: the same verdicts, the same routed DEF and ``rtl_miter: PASS, no difference within 4 cycles of a common start, 58 s``. Run 53 read the GDS of run 49's checkout, whose routed DEF is that one. The GDS files of runs 49 and 51 differ in their bytes (32b3b687... and 2e7949d7...), as release 2.0's did, because the merge writes the time into the library's header.

Sign-off's lines of run 51:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen layer/TopMetal1: 0 changes
   frozen layer/TopVia1: 0 changes
   slack setup/func/slow_1p08V_125C: 0.4473 ns (at least 0), u_meter_in.g_lookup[3].value[6]$_DFF_P_/Q to u_meter_in.linear_value[19]$_DFF_P_/D
   slack hold/func/fast_1p32V_m40C: 0.087492 ns (at least 0), dv_tdata[19] to dv_data_q[19]$_DFF_P_/D
   power total: 38.18 mW on the run test=workload, mode func, corner typ_1p20V_25C
   SIGNOFF PASS anteater_c21: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks' lines:

.. code-block:: text

   spare_cells: every unit has its spare cells in place on final
   ok    frame: build/anteater_c21/pdn.def equals release 2.0's floorplan and grid, 50a89a58...
   ok    utilization: 53.0% (cells 1070102 um2 with antenna diodes, 14 macros 782287 um2, core 3492339 um2, fillers and taps left out), target 52 +/- 2 points
   transition: worst 0.7192 ns at u_hist_ram[3].wdata_q[32]$_DFF_P_/SCD on slow_1p08V_125C.spef, target 0.850 ns, margin 0.1308 ns
   gate_enables: 173 gates, worst enable setup 1.599 ns, worst hold 0.231 ns, 0 checks below 0.000 ns
   rtl_miter: PASS, no difference within 4 cycles of a common start, 68 s

Figures
-------

=========================================  ===========================  ===========================
figure                                     release 2.1, run 51          release 2.0, run 44
=========================================  ===========================  ===========================
setup WNS, func, slow / typ / fast         +0.447 / +2.184 / +2.633 ns  +0.179 / +2.138 / +2.572 ns
hold WNS at 60 ps, slow / typ / fast       +0.303 / +0.173 / +0.087 ns  +0.299 / +0.168 / +0.090 ns
output ports, setup / hold, slow           +2.100 / +0.387 ns           +1.792 / +0.407 ns
worst transition, slow (target 0.85 ns)    0.719 ns                     0.692 ns
hold buffers, share of cell area           1,870, 1.45%                 1,452, 1.09%
SRAM clock lead, slow / fast               1.128 / 0.479 ns             1.079 / 0.459 ns
clock gate enables, worst setup / hold     +1.599 / +0.231 ns           +1.480 / +0.256 ns
static IR drop, VDD / VSS                  0.109% / 0.192%              0.094% / 0.131%
power, workload / duty run, typical        38.18 / 25.61 mW             37.63 / 25.04 mW
logic cells of the synthesis               39,842                       39,842
cell area at sign-off                      1,070,100 um2                1,051,191 um2
utilization                                53.0%                        52.5%
die                                        2144.16 x 1655.64 um         2144.16 x 1655.64 um
scan chains, flops                         10, 9,940                    10, 9,892
spare flops / gates / ties                 48 / 1,008 / 329             none
spare cell area                            14,200 um2                   none
free sinks (16 / 8 / 4 / 8 required)       90 / 79 / 16 / 23            148 / 146 / 20 / 35
coverage, lines / branches                 99.6% / 98.2%                99.6% / 98.2%
mutants, all / control                     93.3% / 90%                  93.3% / 90%
DRC, LVS, extra rules                      0, clean, 0 over 862 rules   0, clean, 0 over 862 rules
=========================================  ===========================  ===========================

The spares' flops and clock pins add 0.55 mW on the workload run and 0.57 mW on the duty run. The spare flops take 48 sinks of the ungated leaves, and the groups shift the registers around them, so the control units keep fewer free sinks than in release 2.0, still above their requirement. Setup at the slow corner is 0.27 ns better on the same worst path (``u_meter_in``'s lookup into ``linear_value``), which the layout placed differently. Hold buffers rose by 418 while those on the SRAM inputs fell from 1,168 to 1,067, and the share stays far under the 10% limit. Run 57 traced the others to scan inputs (+303) and flop data inputs (+197).

Spares by unit on the routed layout (``make spare-cells-c21``):

=====================  =====  =====  ====  =========  ==================  ========  ==========
unit                   flops  gates  ties  area, um2  leaf arrival, slow  own leaf  free sinks
=====================  =====  =====  ====  =========  ==================  ========  ==========
``u_frame_ctrl``       16     216    72    3,416.5    1.979 to 2.122 ns   16        90
``u_gain_ctrl``        8      216    71    2,901.2    2.000 to 2.154 ns   8         79
``u_flash_predictor``  4      216    67    2,618.2    1.983 to 1.992 ns   4         16
``u_reg_bridge``       8      216    71    2,901.2    1.984 to 2.155 ns   3         23
``u_meter_in``         2      24     8     393.7      1.945 ns            2         n/a
``u_meter_out``        2      24     8     393.7      1.999 ns            0         n/a
``u_tile_history``     2      24     8     393.7      2.022 to 2.023 ns   0         n/a
``u_gain_interp``      2      24     8     393.7      2.080 ns            2         n/a
``u_pixel_limiter``    2      24     8     393.7      2.024 to 2.035 ns   0         n/a
``u_out_format``       2      24     8     393.7      2.073 ns            0         n/a
=====================  =====  =====  ====  =========  ==================  ========  ==========

The clock's registers arrive between 1.927 and 2.289 ns at the slow corner, and every spare flop lies within that range on an ungated leaf. Thirteen of the 48 share a leaf that another unit's registers or reserves own (``own leaf`` counts the others).

Not checked
-----------

- A later metal change has not been tried on release 2.1's database. The specification states what it may rewire, and sign-off's frozen check would judge it, but no such change has run through the flow.
- The scan shift run is at zero delay, so it shows that the spares are in the chains, not their shift timing, which sign-off's shift mode times.
- The extra DRC rules ran on run 49's GDS, not on run 51's, whose routed DEF is the same.

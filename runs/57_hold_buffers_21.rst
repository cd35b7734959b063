Run 57: hold buffers of releases 2.0 and 2.1 by endpoint
========================================================

Release 2.1 has 1,870 hold buffers against release 2.0's 1,452, while those on the SRAM inputs fell (runs 50 to 56). Run 57 traced every hold buffer of both routed layouts to the endpoints it serves. The rise lies on the scan inputs and the flop data inputs of six units, and it appeared when the route stage repaired hold on the routed clock tree. The spare flops' own shift paths carry only 6 buffers.

The report is ``make hold-buffers-c`` and ``make hold-buffers-c21``. It counts the cells that the flow's own report counts, those named ``hold<n>``, and follows each one's output forward through buffers, delay cells and inverters to the pins and ports that end the trace. A buffer that serves several groups counts in the first of them in the order of the table below. The rule decides for 10 buffers of release 2.0 and 42 of release 2.1. A spare flop is any flop whose name holds ``spare_``, whatever its pin.

Hold buffers by group
---------------------

=====================================  ===========  ===========  ======
group                                  release 2.0  release 2.1  change
=====================================  ===========  ===========  ======
SRAM inputs, ``u_gain_ram`` (256x32)   37           6            -31
SRAM inputs, ``u_hist_ram`` (256x48)   554          449          -105
SRAM inputs, ``u_lin_ram`` (64x64)     509          580          +71
SRAM inputs, ``u_orec_ram`` (256x32)   69           35           -34
spare flops                            0            4            +4
scan inputs                            177          480          +303
flop data inputs                       86           283          +197
clock-gate enables                     0            0            0
output ports                           20           20           0
logic gate inputs                      0            13           +13
total                                  1,452        1,870        +418
=====================================  ===========  ===========  ======

The SRAM inputs hold 1,169 and 1,070 buffers, 99 fewer. ``make layout-targets-c`` reports 1,168 and 1,067 on the same layouts, because it walks back from the SRAM pins through hold buffers alone. One buffer of release 2.0 and three of release 2.1 reach an SRAM through a buffer of the slew repair, which that walk does not cross. The 13 buffers on logic gate inputs feed gates only, where the trace stops.

Scan and flop data inputs by unit, in buffers, with the change of both together:

=======================  ===========  ===========  ===========  ===========  ======
unit                     scan, 2.0    scan, 2.1    data, 2.0    data, 2.1    change
=======================  ===========  ===========  ===========  ===========  ======
``u_gain_interp``        43           134          11           132          +212
``u_meter_out``          41           72           1            61           +91
``u_reg_bridge``         6            63           5            10           +62
``u_lin_ram``            7            68           0            0            +61
``u_tile_history``       0            27           0            24           +51
``u_gain_ctrl``          12           30           3            21           +36
``u_gain_ram``           19           40           0            2            +23
``u_orec_ram``           4            19           0            0            +15
``u_hist_ram``           6            8            0            0            +2
``u_frame_ctrl``         11           11           0            0            0
``u_ahb_regs``           1            0            0            0            -1
``u_core_reset_sync``    2            0            0            0            -2
``u_pixel_limiter``      2            0            0            0            -2
top level                0            5            40           31           -4
``u_meter_in``           18           3            7            2            -20
``u_out_format``         5            0            19           0            -24
total                    177          480          86           283          +500
=======================  ===========  ===========  ===========  ===========  ======

Delay cells of the hold buffers:

========================  ===========  ===========  ======
cell                      release 2.0  release 2.1  change
========================  ===========  ===========  ======
``sg13g2_buf_1``          1,342        1,621        +279
``sg13g2_buf_2``          2            6            +4
``sg13g2_buf_4``          0            1            +1
``sg13g2_dlygate4sd1_1``  31           42           +11
``sg13g2_dlygate4sd2_1``  31           104          +73
``sg13g2_dlygate4sd3_1``  46           96           +50
========================  ===========  ===========  ======

Cause
-----

The same report on each stage's database shows where the buffers came in. Each entry is the buffers on SRAM inputs plus those of every other group:

======================================  ===========  ===========
after                                   release 2.0  release 2.1
======================================  ===========  ===========
the tree (``cts``)                      411 + 5      193 + 7
repair after global route (``route``)   688 + 93     434 + 680
the ECO (``eco`` and ``final``)         1,169 + 283  1,070 + 800
======================================  ===========  ===========

The rise outside the SRAMs came at the route stage. Its own report saw a hold miss at the fast corner in release 2.1 that release 2.0 hardly had, and the first endpoint that its repair named was a scan input of ``u_meter_out``:

.. code-block:: text

   release 2.0  groute fast: setup WNS 2.430 TNS 0.000, hold WNS -0.007 TNS -0.007 ns
   release 2.1  groute fast: setup WNS 2.645 TNS 0.000, hold WNS -0.125 TNS -4.433 ns

The clock report puts it on the tree. On placement estimates release 2.1's clk_core tree was the tighter of the two at the fast corner, and once routed it was the wider:

.. code-block:: text

   clocks_cts.txt    release 2.0  clk_core   fast    8735    1.145    1.211    1.301    0.157
   clocks_cts.txt    release 2.1  clk_core   fast    8783    1.141    1.207    1.263    0.123
   clocks_final.txt  release 2.0  clk_core   fast    8735    0.814    0.872    0.971    0.158
   clocks_final.txt  release 2.1  clk_core   fast    8783    0.828    0.895    1.038    0.210

The report times every shift path from its launch flop to its capture flop at the fast corner. On the routed layouts, 85 of release 2.0's 9,882 shift paths have a capture clock more than 50 ps after the launch clock, against 228 of release 2.1's 9,930, and the hold buffers on shift paths rose from 177 to 487. On the tree stage's placement estimates the counts were 179 and 145, with no hold buffer on a shift path in either release. Of the 9,116 shift paths with the same two flops in both releases, 337 gained 412 buffers. On those paths the capture clock came 0.001 ns after the launch clock in release 2.0 and 0.049 ns after it in release 2.1, while the two flops stood 0.8 um closer on average. The extra buffers therefore answer a later capture clock, not flops that moved apart. A one-off timing query, not kept in the repository, found the same on the flop data inputs. There 228 endpoints with an unchanged launch flop gained 282 buffers, and their capture clock went from 0.005 to 0.053 ns after the launch clock.

The spares' own shift paths do little. Release 2.1 has 95 shift paths into or out of a spare flop, with 6 hold buffers on them. Its chains pair 814 flops that release 2.0 did not pair, and those paths carry 60 buffers, against 11 on the pairs of release 2.0 that release 2.1 no longer has. The shift paths kept in both releases went from 166 to 427 buffers.

We read the likely cause as release 2.1's routed clock tree. The spare groups changed which registers share a leaf (run 49), the routed clk_core sinks spread 52 ps wider at the fast corner, and the route stage's hold repair mended the scan and data paths between leaves that drifted apart. Its SRAM branch leads the registers by 0.479 ns at the fast corner against 0.459 ns, which fits the 99 fewer buffers on the SRAM inputs. Why the routed tree spread wider than its placement estimate was not traced.

Commands
--------

Both layouts were built in a fresh clone of 293e8f6 with ``build/`` linked to an empty folder, on four threads, about four minutes each. The routed DEFs equal run 44's (sha256 dbbabbc3...) and run 51's (22350fb2...). The report and its targets ran from the same work tree as committed with this record.

.. code-block:: text

   make final-c LAYOUT_THREADS=4 SYNTH_THREADS=4
   make final-c21 LAYOUT_THREADS=4 SYNTH_THREADS=4
   make hold-buffers-c LAYOUT_THREADS=4 HOLD_BUFFERS_LIST=build/run57/shift_c.txt
   make hold-buffers-c21 LAYOUT_THREADS=4 HOLD_BUFFERS_LIST=build/run57/shift_c21.txt
   make hold-buffers-c LAYOUT_THREADS=4 HOLD_BUFFERS_STAGE=cts       # and route and eco, each also for -c21
   make clocks-c clocks-c21 layout-targets-c layout-targets-c21 LAYOUT_THREADS=4
   awk 'NR == FNR {old[$1" "$2] = $3" "$4" "$5; next}
     ($1" "$2) in old {split(old[$1" "$2], was, " "); kept++
       if ($4 > was[2]) {more++; added += $4 - was[2]; before += was[1]; after += $3; apart += $5 - was[3]}}
     END {printf "%d kept, %d with more buffers (%+d), late %.3f to %.3f ns, %+.1f um\n",
       kept, more, added, before / more, after / more, apart / more}' build/run57/shift_c.txt build/run57/shift_c21.txt

The last prints ``9116 kept, 337 with more buffers (+412), late 0.001 to 0.049 ns, -0.8 um``. Each report closes with a line such as:

.. code-block:: text

   shift paths: 95 into or out of a spare flop, 6 hold buffers on them
   hold_buffers: 1870 hold buffers on final, 42 serve more than one group and count in the first listed

The report has no limit, so it is not a check and has no failing case. It stops with an error when it cannot read its stage or when its groups do not add up to the buffers it counted. The layout tool on ``scripts/hold_buffers.tcl``, with ``RESULTS`` on a folder that holds the routed database but no extraction, stopped with ``hold_buffers: build/run57/bad/final.spef not found`` and exit status 1.

Not checked
-----------

- Why release 2.1's routed tree spread wider than on placement estimates. We did not compare the clock nets' routes or the leaves' loads between the releases.
- The data inputs' launch and capture clocks were compared by a one-off query only. The report times the shift paths alone.
- The late count of 50 ps is a sign, not a rule. ``u_lin_ram`` has 66 late shift paths with 7 buffers in release 2.0. Its flops stand 77 um apart on a shift path on average, against 35 to 41 um in the five largest units, so its paths have more delay to spend.
- The shift paths of the route and ECO stages were not timed, because those databases have no extraction.
- No change to the flow was tried, so nothing here shows how many of the 418 buffers a different tree would save.

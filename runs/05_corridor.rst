Runs 5 to 14: the corridor and the channel mouths
=================================================

After run 4 the overflow lay where vertical nets must pass between macros, which block Metal2 to Metal4, and where channels meet the corridor. Each run took the worst spot from the congestion report, found the nets in it, and changed what that showed.

================================================  ==========  =================  ========  =========
change                                            run         WNS, TNS routed    overflow  kept
================================================  ==========  =================  ========  =========
60 um gap in the gain rows, history pairs 90 um   5           -0.01, -0.01       690       yes
meter regions by instance name                    6           -1.53, -135.2      67,807    no
no cells in the corridor inside the stacks        7           -1.18, -1.74       226       yes
no cells in the whole N2 gap                      8           -1.97, -15.71      941       no
history channel 120 um, lane channel 110 um       10          -0.23, -0.27       83        yes
history channel 140 um                            11          -0.25, -0.62       41        yes
no cells in the gap beside the N2 row             12          -0.17, -0.23       132       no
placement density 0.55                            13          -0.78, -2.95       62        no
east history pair 40 um further out               14          -0.18, -0.70       40        no
================================================  ==========  =================  ========  =========

- Run 5: the vertical overflow was in the 20 um gaps between the two gain macros of a row and in the N2 row's gap at the corridor, beside the pass-through bus.
- Run 6: after run 5 the south corridor held 212 column totals of the output meter (``u_meter_out.g_column[*].value``) beside the 144 pass-through nets, because the placer had put part of the meter's accumulator bank there. Regions by instance name took only the named registers, 1,660 and 1,598 of them, since the netlist is flat, and stretched their unnamed logic across the die. The run was reverted.
- Run 7: the corridor inside both stacks holds no cells, with 80 um at its foot and head for the pass-through stages. The worst remaining path is in the output meter's linearization, two small gates driving about 0.1 pF each, which repair after the tree will size.
- Runs 8 and 12: keeping the wider N2 gap free of cells pushed the history channel's own cells out and made both the overflow and timing worse. Run 8 also showed two faults in the floorplan check: it took the die's west margin for the corridor, and it did not follow the inverter pairs that setup repair puts into the scan chains. Both were fixed.
- Runs 10 and 11: the remaining overflow was horizontal, on Metal3 at the mouths of the history and lane channels beside the corridor, and wider channels cut it.
- Runs 13 and 14 changed nothing for the better, so we stopped widening and spreading there.

The remaining spot after run 11 is the corner where the history channel's nets climb out of the N2 gap and turn along the east pair's pin edge.

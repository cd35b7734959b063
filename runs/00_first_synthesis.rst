Run 0: first synthesis and the number of tile columns
=====================================================

The whole RTL was synthesized at 7.142 ns with the slow-corner Liberty, registers kept with their names and polarity, and the clock gates kept. We counted logic cells as all cells less buffers, ties and the 14 macros.

================  ============  ==========  ==========  =============================
TILE_COLUMNS      cells, all    registers   logic       cell area, macros aside
================  ============  ==========  ==========  =============================
30                42,621        10,085      40,524      about 800,000 um2
20                41,333        9,485       39,241      about 765,000 um2
================  ============  ==========  ==========  =============================

Both counts lie above the estimate of about 31,000 cells, so 20 columns, the nearer count, are built, which gives 96-pixel tiles on a 1920-pixel line. The column count moves the meters' accumulators and selects, about 60 cells a column in each meter, and little else. The registers are spread over the two meters (about 1,500 each at 30 columns), the pixel path (1,400), frame control and its configuration copies (1,400), the SRAM wrappers' input and capture flops (2,066) and the register side.

The cell area is close to the 800,000 um2 that the plan's floorplan assumed, so the core size did not move from the plan's 2.0 x 1.53 mm by much (:doc:`15_twenty_columns`).

Synthesis estimated the clock as missed by 0.27 ns at 30 columns. The worst estimated paths were an asynchronous reset recovery path, the AHB range check from ``ahb_hwdata`` to ``ahb_hresp`` and the meter's normalizer. The range check was moved behind a wait state, and the normalizer was split after placement showed it (:doc:`01_first_placement`).

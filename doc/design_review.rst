Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. A second review of the plan added cases S1 to S4. Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their ``+test`` argument. Which runs have passed is recorded in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the macro widths from the LEFs and the first row assignment, no straight 150 um corridor fits a 2.0 mm core.
     - serious
     - Every row is split evenly about the corridor. The output records get a row of their own in the south stack and the gains a 2 x 2 cluster in the central band.
     - floorplan check in CI (corridor free in every row, aspect ratio, utilization)
   * - R2
     - After a core reset the memories hold random data, so every tile looks flashed and the first delayed frame reads a half that no sweep wrote.
     - serious
     - An initialization pass writes every history, output-record and gain word with ``tready`` low, and the block starts in bypass.
     - ``tables`` (every word read back after reset), gate simulation from random and all-ones starts
   * - R3
     - Frames paired by count lose their pairing after a reset, drop or repeat, and one configuration copy for both streams mixes two grids.
     - serious
     - Frames are paired by order through tokens, and each frame's configuration travels with it.
     - ``pairing``
   * - R4
     - ``rst_fab_n`` clears the held address and data of a table write while the core still sees the request, and the core writes zero to the wrong word.
     - serious
     - Holding registers and the shadow carry no reset, and the core captures them once when its synchronized request rises.
     - ``reset_min`` (fab reset in each cycle of a transfer)
   * - R5
     - An asynchronous reset at the SRAM wrapper inputs turns an access into a write to another word.
     - serious
     - Wrapper inputs have no reset and the enables clear synchronously. All clk_core logic resets synchronously.
     - ``reset_min`` and ``tables`` (core reset during table writes, every word read back), SRAM hold in sign-off timing
   * - R6
     - A table write waits for the end of the frame, about a million core cycles, with the AHB bus held.
     - serious
     - Windows are open only in bypass and complete within 16 clk_fab cycles; otherwise ERROR.
     - ``tables``
   * - R7
     - With the tree frozen, stepping B cannot fix SRAM input hold at 60 ps uncertainty.
     - serious
     - The SRAM clock offset is sized in stepping A for 60 ps at both corners (0.90 ns slow, 0.42 ns fast).
     - SRAM lead at both corners in ``make layout-targets``, stepping A timing at 60 ps hold uncertainty, stepping B sign-off
   * - R8
     - The sweep meets the output meter's last record write on a single-port bank.
     - minor
     - The sweep starts only when no delayed frame is in progress and every unit is idle.
     - ``pairing`` (delayed stream ending one frame after the look-ahead stream, bottom-right tile flashing)
   * - R9
     - Tile widths of 77 or 78 split a beat between tiles or interpolation cells.
     - minor
     - Tile width is a multiple of 4 and tile height is even. Other values end with ERROR.
     - ``raster`` (range checks, 80- and 96-pixel tiles)
   * - R10
     - 8-bit stamps wrap and old transitions count again 256 frames later.
     - minor
     - Word A keeps the count of valid stamps and every used tile is aged every frame.
     - ``stamps``
   * - R11
     - Empty tiles are normalized by a pixel count of zero.
     - minor
     - A used-tile grid from the configuration. Empty tiles are skipped and get unity gain, interpolation clamps at the last used centre.
     - ``raster``
   * - R12
     - ``la_tready`` and ``dv_tready`` have no output budget.
     - minor
     - Both come from flops and carry the corrected video's 3.2 ns.
     - sign-off ``sdc`` and ``slack``
   * - R13
     - Stepping B's targets were held by nothing.
     - minor
     - Stepping B has its own locked limits.
     - sign-off ``lock``
   * - R14
     - The north channel's only way to the central band was the corridor, with about 372 nets for 374 tracks.
     - serious
     - The history rows hold only the history memories, so about 300 um at each end carries the channel's nets.
     - global route of the placed design with no overflow, congestion map in runs/
   * - R15
     - Port register, gain address, macro sample, capture, interpolation, two multiplier stages and output make eight stages against seven.
     - serious
     - The interpolator reads ahead of the beat and steps by addition, so no memory read is in the pixel path. The latency is 6.
     - latency assertion in every bench run
   * - R16
     - Hold repaired with no margin leaves many endpoints that stepping B must fix, more than 2% of instances.
     - serious
     - Stepping A repairs hold with a 20 ps margin and keeps cell density low along the macro pin channels.
     - stepping A timing at 60 ps, moved-instance count in stepping B's sign-off
   * - R17
     - The block's 3% drop and the chip's drop to the feed points add up.
     - minor
     - The 3% is counted from the points where the chip's TopMetal2 crosses the block's TopMetal1 straps. The integration notes give the pitch.
     - sign-off ``ir`` with those feed points as sources
   * - S1
     - The frame store drops the delayed copy of frame 10. Sweep 11 waits for a corrected frame 10 that never comes, the end of delayed 11 is taken for it, and every later frame gets the previous frame's gains with no late-sweep report.
     - serious
     - A sweep starts as soon as a look-ahead frame has closed and no delayed frame is in progress. An older pending sweep is discarded, and the output trim is used only if a corrected frame ended since the last sweep.
     - ``pairing`` (dropped and repeated delayed frames)
   * - S2
     - A core reset just before an edge changes a table's address path while the write enable still shows 1, and the macro writes the data to another word.
     - serious
     - Every clk_core flop resets synchronously from one flop, and the wrapper enables clear at the same edge, so address and enable change together.
     - ``reset_min`` (core reset in each cycle of a table write, every word read back)
   * - S3
     - A source that drops to 720 lines after the last 1080-line frame never reaches the counted end, so no copy is requested and the new height is never taken.
     - serious
     - The core takes copies back to back while no look-ahead frame is open, after reset too, and once after every early close.
     - ``raster`` (height shrinks without warning)
   * - S4
     - Tiles outside a smaller raster are not aged, and their stamps look recent again when the raster grows 256 frames later.
     - minor
     - A frame whose size, tile size or enable differs from the previous one is fresh: its history, integrators and previous gains start from initial values.
     - ``stamps`` (shrink and regrow after more than 256 frames)

Anteater-FLA specification
==========================

Anteater-FLA enforces the ITU-R BT.1702 flash rule on one HD channel of 10-bit 4:2:2 video. Only luminance transitions are counted: BT.1702's transitions to or from a saturated red are not detected. It measures a look-ahead copy of every frame, decides per tile how far each flashing tile must be attenuated, and applies those gains when the external frame store returns the same frame one frame later. The block is one flat level, ``anteater``, in IHP SG13G2. It runs at 140 MHz, or at 148.5 MHz from release 3.0 (Clock grades), and carries two pixels per clock without stall.

The ports and registers, and the outcome wherever requests meet, are in :doc:`interface`. The floorplan is in :doc:`floorplan`. This document gives the function, the arithmetic, the pipelines and the derived sizes.

Video
-----

Both inputs and the output carry two pixels per beat as ``{Cr, Y1, Cb, Y0}``, 10 bits each, Y0 in bits 9:0. ``tuser[0]`` marks the first beat of a frame, ``tuser[1]`` an ancillary beat and ``tlast`` the last beat of a line.

Raster position
~~~~~~~~~~~~~~~

Every unit counts positions by the same rules:

- An ancillary beat passes through unchanged and never moves the position, whatever its ``tuser[0]`` and ``tlast``.
- An active beat with ``tuser[0]`` set is the start of frame (SOF). It has x = 0 and y = 0.
- After an active beat with ``tlast`` the next active beat has x = 0 and y + 1. Otherwise x grows by 2.
- A beat covers pixels x (Y0) and x + 1 (Y1). Cb and Cr belong to pixel x.
- A beat is inside the active raster when x < ACTIVE_WIDTH and y < ACTIVE_HEIGHT and a frame is open.

A frame opens at its SOF. It closes at its counted end, the active beat with ``tlast`` on line ACTIVE_HEIGHT - 1. An SOF that arrives while a frame is still open closes that frame first (an early close) and then opens the new one. Beats between a close and the next SOF are outside the active raster.

Lines may be longer than ACTIVE_WIDTH. Beats past it are outside. A line that is shorter, or a frame that closes early, leaves some tiles incomplete, and an incomplete tile is neither measured nor updated in that frame.

Tiles
~~~~~

The grid has ``TILE_COLUMNS`` columns (a parameter, 20 to 30, 20 as built) and 17 rows. At 1920 active pixels the built grid uses 96-pixel tiles. Pixel (x, y) lies in tile column c = x div TW and row r = y div TH, where TW and TH are the programmed tile width and height. TW is a multiple of 4 and TH is even, so a beat never straddles a tile and every tile centre lies on an even pixel.

The configuration derives, once per register change:

=================  ===============================================
value              definition
=================  ===============================================
COLS_USED          min(ceil(AW / TW), TILE_COLUMNS)
ROWS_USED          min(ceil(AH / TH), 17)
LAST_WIDTH         min(TW, AW - (COLS_USED - 1) TW)
LAST_HEIGHT        min(TH, AH - (ROWS_USED - 1) TH)
RECIP_WIDTH        floor(65536 / TW)
RECIP_HEIGHT       floor(65536 / TH)
NORM[k]            (RECIP, SHIFT) for the pixel count N of class k
=================  ===============================================

AW and AH are the active width and height. A tile is used when c < COLS_USED and r < ROWS_USED. Pixels outside the used grid are never measured and always get unity gain. The pixel count of tile (c, r) is N = w(c) h(r), where w is TW except LAST_WIDTH in the last used column, and h is TH except LAST_HEIGHT in the last used row. The four classes are k = 0 (full), 1 (last column), 2 (last row) and 3 (both). For each class SHIFT is the smallest K with N <= 2^K and RECIP = floor(2^(16 + K) / N), so RECIP lies in [65536, 131071].

Luminance meter
---------------

The meter (``lum_meter``) is used twice: ``u_meter_in`` on the look-ahead stream and ``u_meter_out`` on the corrected stream. Each lane linearizes its Y sample through a 64-entry table in its own SRAM. Lane 0 linearizes Y0 and lane 1 Y1. Entry s holds BASE in bits 15:0 and SLOPE in bits 27:16. Bits 63:28 are stored but not used.

.. code-block:: text

   s        = Y[9:4]
   lin(Y)   = min(65535, BASE[s] + ((SLOPE[s] * Y[3:0]) >> 4))
   beat     = lin(Y0) + lin(Y1)                        17 bits
   SUM      = sum of beat over the inside beats of the tile   30 bits
   mean     = min(65535, (SUM * NORM.RECIP) >> (16 + NORM.SHIFT))

Lane 0 of the input meter reads ``u_lin_ram[0]`` and lane 1 reads ``u_lin_ram[1]``. The output meter uses ``u_lin_ram[2]`` and ``u_lin_ram[3]``. A tile is complete at the beat that holds its last pixel, x = min((c + 1) TW, AW) - 2 on line min((r + 1) TH, AH) - 1. The meter keeps one accumulator per tile column. The first inside beat of a tile loads the accumulator, and later beats add to it, so a tile that was left incomplete never leaks into the next row or frame. A tile is measured only if every one of its beats arrived in the frame, and only in an enabled frame.

The input meter hands each completed tile to the history updater. The output meter writes each completed tile's mean into bits 15:0 of the tile's output record with a bit mask, so the integrator bits are not touched.

Tile history
------------

Each tile has two 48-bit history words in the bank of its column parity. Word A is in ``u_hist_ram[0]`` (even columns) or ``u_hist_ram[1]`` (odd columns), word B at the same address in ``u_hist_ram[2]`` or ``u_hist_ram[3]``. The address of tile (c, r) is r x ceil(TILE_COLUMNS / 2) + c div 2.

=======  =====  ===========================================================
word     bits   field
=======  =====  ===========================================================
A        15:0   MEAN, the tile's mean in the last updated frame
A        31:16  EXTREME, the luminance of the last extreme
A        32     DIRECTION, 1 when EXTREME is a maximum
A        35:33  COUNT, number of valid stamps (0 to 7)
A        36     VALID, 0 after initialization or a fresh frame
A        44:37  stamp 6, the oldest of seven 8-bit frame stamps
A        47:45  EPOCH, the epoch of the frame that last updated the word
B        47:0   stamps 0 to 5, newest in bits 7:0
=======  =====  ===========================================================

The frame stamp F is an 8-bit counter that is cleared by the core reset and grows by one at every look-ahead SOF, so the first frame after a reset has stamp 1. For each completed used tile of an enabled frame, with mean m, the updater (``tile_history``) reads both words and writes back:

1. If VALID is 0, EPOCH is not the frame's epoch, or the frame is fresh (see Configuration), word A becomes MEAN = EXTREME = m, DIRECTION = 0, COUNT = 0, VALID = 1 with stamp 6 zero, word B becomes 0, and no transition is counted.
2. Otherwise the stamps are aged first. The age of stamp i is (F - stamp[i]) mod 256. The aged count is the number of leading stamps i < COUNT whose age is below WINDOW_FRAMES, counted from the newest and stopping at the first that is not.
3. Transitions follow the BT.1702 definition of a potentially harmful change (the luminance step is at least STEP_THRESHOLD, and the darker of the two states is below DARK_THRESHOLD), counting only changes opposite to the last one:

   - DIRECTION 1: if m > EXTREME, EXTREME becomes m. Else, if EXTREME - m >= STEP_THRESHOLD and m < DARK_THRESHOLD, a downward transition sets EXTREME to m and DIRECTION to 0.
   - DIRECTION 0: if m < EXTREME, EXTREME becomes m. Else, if m - EXTREME >= STEP_THRESHOLD and EXTREME < DARK_THRESHOLD, an upward transition sets EXTREME to m and DIRECTION to 1.

4. On a transition the seven stamps shift by one place toward the oldest, stamp 0 becomes F, and COUNT becomes min(aged count + 1, 7). Otherwise the stamps stay and COUNT becomes the aged count.
5. MEAN becomes m, EPOCH becomes the frame's epoch. The tile is flagged when COUNT >= FLASH_LIMIT.

A transition is one change, so the reset FLASH_LIMIT of 7 flags a tile at the seventh transition within the window, the first change of a fourth flash. BT.1702 allows three flashes in any second.

A stamp older than the window is dropped from COUNT within one frame of leaving it. A used tile is aged at every enabled frame that completes it, and every sweep also ages the tiles that it visits (Gain controller), so a tile that short lines leave incomplete still loses its stamps. A run of 128 enabled look-ahead frames that close with no sweep started makes the next frame fresh, so an 8-bit stamp that wraps is never counted again. Tiles that stop being used are not aged. Their history is ignored when they return, because the geometry change that brings them back makes the frames fresh until a fresh sweep has replaced the old history.

The epoch is a 3-bit count that the core reset clears. It grows by one at a look-ahead SOF whose frame is fresh because its active size, tile size or enable bit has changed, or by the 128-frame rule above, provided an enabled frame has opened since the count last grew. Every word that an earlier grid or an earlier enable state left therefore holds an older epoch than the words written since, whatever its content.

Violation predictor
-------------------

The predictor (``flash_predictor``) sums the pixel counts N of the flagged tiles of each enabled look-ahead frame into AREA (22 bits). When the frame has closed and its last tile is written, VIOLATION = AREA > AREA_LIMIT. The default AREA_LIMIT is a quarter of a 1920 x 1080 picture (518,400 pixels), the BT.1702 area limit.

Gain controller
---------------

Each look-ahead frame ends with a sweep (``gain_ctrl``) that computes its tile gains. Gains are 16-bit with unity at 32768 (0x8000) and never above it. Each gain word holds two gains, half 0 in bits 15:0 and half 1 in bits 31:16, and a sweep writes one half with the bit mask while the delayed stream reads the other. Tile (c, r) lies in ``u_gain_ram[2 (r mod 2) + (c mod 2)]`` at address (r div 2) x ceil(TILE_COLUMNS / 2) + c div 2, so the four corners of any interpolation cell are in four different banks. The output record of the tile is in ``u_orec_ram[c mod 2]`` at the history address, with the re-measured mean MO in bits 15:0 and the loop integrator I, signed, in bits 31:16.

The sweep writes half H, the half not named by the newest published token (half 1 for the first sweep after a core reset). For every used tile, in raster order, with G_prev the gain of half not H:

.. code-block:: text

   if fresh:          I = 0, G_prev = 32768
   flagged          = VALID and EPOCH = e and COUNT >= FLASH_LIMIT   (word A, e the frame's epoch)
   attenuate        = VIOLATION and flagged
   T                = attenuate ? ATTEN_GAIN : 32768
   if not attenuate:                                 I' = 0
   elif trim and G_prev < 32768 and MO > OUT_CEILING: I' = max(I - TRIM_STEP, -16384)
   elif trim and G_prev < 32768:                     I' = min(I + TRIM_STEP, 0)
   else:                                             I' = I
   GT               = max(T + I', 0)
   G                = GT                                       if GT <= G_prev
                      G_prev + ((GT - G_prev + 2^S - 1) >> S)  otherwise, S = GAIN_SHIFT

A drop in gain is taken at once, because the flash is in the frame being corrected, and the return to unity is recursive so that the correction itself does not flicker. The rounding up makes the gain reach unity. ``trim`` is true when a corrected enabled frame has closed on the corrected stream (its counted end or an early close) since the previous sweep started, so MO is the re-measured output of the frame that last used G_prev. The integrator deepens the attenuation while the corrected tile still exceeds OUT_CEILING and relaxes it otherwise.

The sweep writes G into half H of the gain word and I' into bits 31:16 of the output record. Unused tiles are skipped and keep their words. When all used tiles are written the sweep publishes a token that names half H and carries the frame's geometry and enable bit. The sweep of a disabled frame touches no memory, so it waits neither for the delayed stream nor for the look-ahead stream: it runs as soon as no other sweep runs, and publishes a token with the enable bit clear and the half unchanged.

The sweep also ages the history of the tiles it visits. It reads word B with word A, takes the aged count of Tile history rule 2 at the frame stamp and WINDOW_FRAMES that the updater holds when the tile is read (the swept frame's, or the next frame's once that frame has begun), and where VALID is 1, COUNT is above the aged count and stamp 0 is less than 128 frames old, it writes the aged count into COUNT through the bit mask. Its gains use COUNT as read. A fresh sweep instead clears VALID of every word whose EPOCH is older than the swept frame's, so history that the fresh frames did not replace is never used. Epochs are compared modulo 8 against the newest look-ahead frame's, so the words of frames after the swept one are kept. The fresh sweep walks, in raster order, the largest grid that an enabled frame has opened with since the last fresh sweep that ended with no clear dropped and no enabled frame opened after its own, and writes only history words for the tiles outside its own grid. An epoch value is never reused while a valid word may hold it. A fresh sweep that ends with no clear dropped makes its own epoch the oldest that a valid word can hold. When an epoch starts whose value is that oldest epoch, the values have run out: its first frame is fresh, fresh sweeps clear VALID of every word they read until one ends with no clear dropped and no epoch has started while it ran whose value is its own or the oldest, and the frames stay fresh until the fresh sweep after that one starts (Frame pairing), so that no frame that is not fresh reads a word of the value's earlier use. Those tiles begin their history again at their next measurement. A write-back goes out with the tile's record write and waits for the updater on its bank, and it is dropped if the updater has written to the bank since the sweep read the tile.

The sweep reads word A, word B, the output record and the gain word of a tile in one cycle and writes three of them later. Reads of one column parity share cycles with writes of the other, so it issues up to one tile a cycle, and a full grid's token is visible about 1.75 cycles a tile after the close (627 cycles at 340 tiles, 921 at 510). The updater wins every conflict on a history bank and the sweep then waits. The worst case is 4 cycles per tile walked plus 64, so 2,104 cycles for 510 tiles.

Frame pairing
-------------

Frames are paired by order. The controller (``frame_ctrl``) keeps these copies of the configuration:

=============  ===========================================  =========================
copy           loaded                                       used by
=============  ===========================================  =========================
pending        when a configuration copy arrives            the next look-ahead SOF
look-ahead     at each look-ahead SOF, from pending         input meter, updater, predictor
sweep pending  when a look-ahead frame closes               the next sweep
sweep          when the sweep starts                        the sweep
token          when the sweep ends                          the next delayed SOF
delayed        at a delayed SOF that finds a new token      interpolator, limiter, output meter
=============  ===========================================  =========================

Each look-ahead frame's stamp, epoch, fresh bit and thresholds reach the updater and the predictor 15 cycles after its SOF, after the last tile of the frame before and before the frame's own first tile (14 cycles from its beat to the updater), and the predictor is cleared then. Every SOF passes through a 15-stage line with its frame's enable bit, so each frame is updated with its own values however soon the next SOF follows. The fresh bit and epoch are kept for the newest frame and for the last frame before it that lasted 8 cycles or more, since a frame of fewer than 8 beats completes no tile. An SOF that comes while such a frame waits for its settle leaves its thresholds in the pending copy until that settle. A closed frame's AREA and VIOLATION are taken 24 cycles after its close, when its last tile has left the meter and the updater, or 15 cycles after the next look-ahead SOF if that comes first. From release 1.2 an enabled frame that closes early is never swept: its pending sweep is discarded at the next close (see Source shorter than the programmed height).

A look-ahead frame is fresh when its active size, tile size or enable bit differs from the previous look-ahead frame's, when its SOF starts an epoch whose value has run out (Gain controller), and always for the first frame after a core reset. Freshness then holds for every later frame until the sweep of an enabled fresh frame of the newest epoch has published its token, where that sweep started with the epoch values not run out, so a fresh frame that closes early, and is never swept, passes it on. That sweep starts from I = 0 and G_prev = unity for every used tile. The sweep pending copy is replaced when another look-ahead frame closes before the sweep started, so an older pending sweep is discarded. A sweep starts when one is pending, its frame's AREA has been taken, no other sweep runs, the initialization pass is over, and either:

- no look-ahead frame is open, no delayed frame is in progress, the meters and the updater have nothing to write, and for an enabled sweep the delayed stream reads the newest token or that token is visible, or
- the pending look-ahead frame closed at its counted end, and the delayed frame in progress runs beside it, its SOF has reached the corrected stream, and it reads the half of the newest published token (or reads no gains, in a disabled frame). The output meter's record writes then win their banks.

A delayed frame runs beside the pending sweep when either:

- its SOF came after the pending frame's close, and when the SOF was taken no look-ahead frame was open or the open one had taken only its SOF beat, or
- it has taken as many lines as the pending frame's ACTIVE_HEIGHT and is still open (from release 1.2), at a beat when no look-ahead frame is open.

Where a look-ahead beat and a delayed beat are taken in the same cycle, these rules take the look-ahead beat first. A delayed SOF on the beat of a counted end therefore comes after that close, and a delayed SOF on the beat of an early close comes after the close but finds a frame that closed early.

A delayed frame is in progress from its SOF until it has closed and its last corrected beat has left the output meter. In normal operation the delayed frame N - 1 is still in progress when look-ahead frame N closes, so the sweep waits for the corrected frame N - 1 and its trim sees the whole re-measured frame. The sweep runs beside a delayed frame after a blanking too short for it, when that delayed frame then closes early, and after ACTIVE has been lowered below the height of the delayed frame's token. It runs in the half that frame does not read. Beside a frame that opened after the close it starts within 30 cycles of that delayed SOF, before the new look-ahead frame can complete a tile (32 beats and 14 cycles at the least), and reads a tile row in at most 4 cycles a tile, where that frame needs at least TH lines of AW/2 beats, so it still reads the history of its own frame. Beside a frame that has passed the pending frame's height it starts before the next look-ahead SOF when the blanking meets VBLANK_MIN. A dropped or repeated delayed frame delays the sweep at most one frame and never shifts the pairing for good.

A delayed SOF takes the newest token if it has not been taken before and was published at least 8 cycles earlier. Otherwise the frame reuses the half and configuration of the previous delayed frame. When an enabled sweep ends while the delayed stream has not taken the newest token, the half and configuration of that token, which the sweep has not written, become the ones a reusing frame takes, so that no sweep writes the half a delayed frame reads. Until the first token after a core reset, delayed frames pass with unity gain and close after their first line. Until the first copy after a core reset, look-ahead frames are disabled and counted at the registers' reset size (1920 x 1080).

Late sweeps
~~~~~~~~~~~

Delayed frame k pairs with look-ahead frame k, since the frame store returns every frame once and in order. The controller counts both streams, and each delayed SOF pairs with the oldest look-ahead frame that has opened since the core reset and is not yet paired. Each token carries the stamp of its look-ahead frame (3 bits). Stamps are compared modulo 8, so a token still untaken when its frame is eight or more look-ahead frames behind is taken for the token of the waiting frame whose stamp it matches: that frame pairs and counts nothing, and older waiting frames are dropped uncounted (frame 5's token taken after eight to ten early-closed frames with no delayed frame, for example).

The late sweep of a delayed frame is decided once, at the later of two events, its delayed SOF and its look-ahead frame's close. It counts one when the delayed frame is not corrected with its look-ahead frame's sweep:

- for an enabled look-ahead frame, when the delayed SOF did not take that frame's token,
- for a disabled look-ahead frame, when the delayed frame does not pass at unity (its configuration has ENABLE clear).

The cause does not matter. It may be a token not yet published because the sweep is pending or still running, a look-ahead frame that closed early and so is never swept, a delayed stream that falls short, an older token that was never taken, or a change of ENABLE. A delayed frame that opens before its look-ahead frame closes cannot take that frame's token, so it counts at that close unless the frame is disabled and the delayed frame passes at unity. Since the later event decides, at most one frame is decided in a cycle, and EVENTS[15:8] grows by one at a time and wraps from 0xFF to 0x00. IRQ_STATUS[1] is set by the first configuration copy that brings a changed count. The copy after an early close carries the status of 24 cycles after the close, so a count decided in those cycles arrives with it.

The sweep of a disabled frame publishes its token once its close has drained (24 cycles), no other sweep runs and the token has waited 8 cycles, so about 34 cycles after the close at the earliest. A delayed SOF between the close and that token reuses the previous delayed frame's half and enable. If that frame was enabled, the disabled frame is attenuated with its gains and counts one. A delayed SOF after the token passes at unity and counts nothing.

The block sees only SOFs, closes and tokens. Where the frame store breaks the order, these rules apply:

- At most three look-ahead frames wait for their delayed SOF. A fourth look-ahead SOF drops the oldest, which is never decided and counts nothing.
- A delayed SOF that takes the token of a look-ahead frame one or two frames later than its own pairs with that frame and counts nothing. The frames between are taken as dropped and count nothing.
- A delayed frame that the frame store drops is never decided and counts nothing. The next delayed SOF takes the next frame's token once that sweep has ended, and pairs with it, so the pairing returns at once. If it takes no token, it pairs with the dropped frame's look-ahead frame and counts one.
- A delayed frame that the frame store repeats in place of the next one pairs with the next look-ahead frame. It takes that frame's token, so it is corrected with the next frame's gains and counts nothing.
- When the delayed copy of an early-closed frame is dropped, the next delayed frame finds no later token, pairs with the early-closed frame and counts one. The pairing returns at the next token of a later frame.
- A delayed SOF that finds no unpaired look-ahead frame, as before the first look-ahead SOF after a core reset, pairs with no frame and counts nothing.
- A delayed frame that opens before its look-ahead frame closes, and then reaches its counted end or meets the next delayed SOF before that close, cannot be that frame's copy. The look-ahead frame is unpaired again and the delayed frame counts nothing. So a delayed frame from before a core reset that opens after the first look-ahead SOF, and closes after its first line, counts nothing.
- A frame store whose delay grows by a frame, by repeating a frame and then keeping the order, makes every later delayed frame pair one look-ahead frame late. Each then counts one until a delayed SOF finds no unpaired look-ahead frame, for example when the look-ahead stream stops for a frame.

Source shorter than the programmed height
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A source whose frames have fewer lines than ACTIVE_HEIGHT is a configuration error. Both streams then close every frame early, at the next SOF, and no delayed frame ends before the next one opens, so the block cannot sweep look-ahead frame N between its close and delayed SOF N. Release 1.2 gives the outcome at every phase of the delayed stream against the look-ahead stream:

- No enabled frame that closes early is swept. Every delayed frame of the episode reuses the half and configuration of the delayed frame before it, so the whole episode carries the gains of the last sweep before it, at every offset between the two SOFs.
- Every delayed frame of an enabled early-closed frame counts one late sweep (Late sweeps), so EVENTS counts one per frame from the first short frame and IRQ_STATUS[1] is set with the next copy. The copy after an early close runs when the closed frame's area has been taken, so the status reaches the registers once per frame. From release 1.3 the count is decided at the later of the delayed SOF and the close, at every phase.
- Since no sweep runs for a frame that closed early, no sweep reads the history or output records of the tile rows that the short frames never complete. Those rows keep their gains and integrators. Every sweep is of a frame that reached its counted end and so completed every used row.
- When software writes the source's height into ACTIVE, the copy after the next early close applies at the following look-ahead SOF. That frame M reaches its counted end. The delayed frame in progress still carries the old height, and once it has taken M's height in lines with the look-ahead side closed, M's sweep runs beside it. With a blanking of VBLANK_MIN, delayed frame M then takes M's token, so correct pairing returns at the second look-ahead frame after the write, and EVENTS stops counting. When only the delayed stream is short and its SOFs come before the look-ahead SOFs, each short delayed frame takes the token before its own and the pending sweep cannot run beside it, so the delayed copy of the second look-ahead frame after the write still counts, and pairing returns at the third.

We also looked at restoring the pairing without software, by closing a frame after an idle time longer than any line blanking, which needs an idle counter per stream and a threshold. We did not take it. The threshold in clk_core cycles depends on the source's line rate, which no register holds, so it would need a register-map change. An AXI4-Stream source may also pause inside a frame for longer than a line blanking, which such a rule would split into two frames. The counters would also add about 30 scan flops and their logic to the ECO.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

Registers live in clk_fab. The core takes copies through the register bridge:

- back to back while no look-ahead frame is open, including after the initialization pass,
- once after every early close, when the closed frame's AREA has been taken.

A copy that completes before a look-ahead SOF is applied to that frame. A copy that completes while the thresholds of an SOF wait in the pending copy (Frame pairing), at most 7 cycles, is taken when they have moved on. A register written while a look-ahead frame is open, or at least 64 clk_core cycles before the next SOF, is therefore applied from the next look-ahead frame, and corrected one frame later. For ACTIVE and TILE the 64 cycles count from the fall of STATUS.DERIVING, since no copy is given while it is high (up to 200 clk_fab cycles, about 600 clk_core). After an early close the copy applies at the following SOF, so a stream that shrinks below the programmed height recovers within two frames. The 64 cycles hold at both clock grades (Clock grades).

Gain-field interpolator
-----------------------

The delayed stream's gain field is bilinear between tile centres. Centres lie at x = c TW + TW/2 and y = r TH + TH/2. For a pixel (x, y) inside the active raster of an enabled frame:

.. code-block:: text

   yc = y - TH/2
   if yc < 0:                            r0 = r1 = 0,             wy = 0
   elif yc div TH >= ROWS_USED - 1:      r0 = r1 = ROWS_USED - 1, wy = 0
   else:  r0 = yc div TH, r1 = r0 + 1,   wy = (yc mod TH) * RECIP_HEIGHT
   the same for x with TW, COLS_USED and RECIP_WIDTH gives c0, c1 and dx = xc mod TW
   gv(c) = g(c, r0) + (((g(c, r1) - g(c, r0)) * wy) >>> 16)
   gl    = gv(c0),  gr = gv(c1)
   step  = (gr - gl) * RECIP_WIDTH
   gain  = ((gl << 16) + dx * step) >>> 16          dx = 0 where c0 = c1

Here g(c, r) is half H of the gain word of tile (c, r), where H is the delayed frame's half, and >>> is an arithmetic shift (division rounded toward minus infinity). Every other pixel gets unity gain: outside the active raster, outside the used grid, in a disabled frame, and before the first token.

The interpolator (``gain_interp``) keeps no memory read in the pixel latency. It walks the segments between tile centres along each line and reads the four corners of the next segment ahead of the beat, and it steps the gain along the segment by adding the step. Segment boundaries lie on even pixels, so one beat never straddles two segments. Between delayed frames, and never while a sweep runs, it reads the corners of the first cell (address 0 of all four banks, both halves) in every cycle, so the first beats of a frame need no read. From release 1.1 the registers that hold these corners also take every write to word 0 of banks 0 and 1, under its bit mask, at the edge where the write lands in the macro. They then hold the memory's word whatever the gap between frames, also when a frame that closed early stays open until the next SOF and no read runs. In release 1.0 the read alone kept them, and a delayed frame that followed the previous one after 4 or fewer idle cycles, when a sweep had run beside that frame, started from the corners of the sweep before (see release 1.0's misses below). The first segment of a line is at least TW/4 beats long. A delayed line that ends before the active width leaves prepared segments behind, and the engine needs at least 16 cycles without a delayed beat before the next line to restart; a line that follows sooner may be corrected with unity gain, where its first segment starts before the engine has prepared it, and exact gains resume on a later line.

Pixel limiter
-------------

The limiter (``pixel_limiter``) applies the gain around black and around the chroma midpoint, and clamps every video beat to the legal range:

.. code-block:: text

   Y' = clamp((((Y - 64) * g) >>> 15) + 64, 64, 940)
   C' = clamp((((C - 512) * g) >>> 15) + 512, 64, 960)

Y0 uses its pixel's gain g0 and Y1 uses g1. Cb and Cr use g0. With unity gain the limiter only clamps, which is the bypass behaviour. Ancillary beats pass unchanged.

Pixel pipeline
~~~~~~~~~~~~~~

A delayed beat accepted at clock edge t is driven on ``cv_*`` from edge t + 6, with its ``tuser`` and ``tlast``. ``cv_tvalid`` is high for exactly one cycle per accepted delayed beat. The latency is fixed at 6 cycles, within the 7 that the output formatter's ancillary alignment allows.

=====  ===============================================  ===========
edge   stage                                            unit
=====  ===============================================  ===========
t      input register                                   top
t + 1  gain step for both pixels                        gain_interp
t + 2  transport toward the east side                   gain_interp
t + 3  products (Y - 64) g and (C - 512) g              pixel_limiter
t + 4  product sum and shift                            pixel_limiter
t + 5  offset and clamp                                 pixel_limiter
t + 6  output register                                  out_format
=====  ===============================================  ===========

The output meter measures the corrected beats as they leave the output register.

Initialization and bypass
-------------------------

After ``rst_core_n`` is released, an initialization pass writes all 256 words of every history, output-record and gain memory: word A and word B zero (no valid history, no stamps), output records zero and gain words 0x8000_8000 (unity in both halves). It takes 256 cycles. ``la_tready`` and ``dv_tready`` stay low until it ends. The linearization tables are not written and survive a core reset.

The block starts in bypass and stays there until software sets ENABLE. In bypass the meters, updater and sweep are idle and every delayed beat gets unity gain. The core reports bypass when no enabled look-ahead or delayed frame is open, no sweep is pending or running, no unit has a write pending, and the pending copy has its enable bit clear. AHB reaches the memories only in bypass, so no table changes in the middle of a frame.

Vertical blanking
-----------------

A delayed frame gets the gains of its own look-ahead frame only if the sweep has finished before the delayed SOF. From the later of the look-ahead frame's last beat and the previous delayed frame's last beat, the block needs:

====================================  ========
step                                    cycles
====================================  ========
corrected pipeline and output meter         32
updater's last write                        32
sweep, 510 tiles, worst case             2,104
token publication                            8
margin                                     224
total (VBLANK_MIN)                       2,400
====================================  ========

VBLANK_MIN is 2,400 clk_core cycles (17 us), and it binds both streams: neither the next look-ahead SOF nor the next delayed SOF may come earlier than VBLANK_MIN after the later of the look-ahead frame's last beat and the previous delayed frame's last beat. The sweep then ends before the next look-ahead frame can update any tile, so it reads the history of its own frame. 1080p60 has 45 blank lines, about 93,000 clk_core cycles. A shorter blanking is legal, but a delayed frame may then reuse the previous gains and count a late sweep, and the sweep may read tiles that the next look-ahead frame has already updated. A fresh sweep then may drop clears, and while the epoch values are run out (Gain controller) the frames stay fresh, counting no transition, until a fresh sweep ends with no clear dropped.

Clocks and resets
-----------------

==========  ========  ===================================================
clock       period    domain
==========  ========  ===================================================
clk_core    7.142 ns  video, meters, history, sweep, interpolator, SRAMs
clk_fab     20 ns     AHB-Lite slave and registers
clk_fs      8 ns      pass-through pipeline
==========  ========  ===================================================

The three clocks are asynchronous. Only clk_fab and clk_core exchange data, through ``reg_bridge`` (see :doc:`interface`). Each domain has an active-low reset pin with no timing relation to any clock. A ``reset_sync`` of two flops in the domain samples it, so the domain's reset both asserts and releases just after an edge of its own clock, and every port output changes only at an edge of its own clock. The pass-through's output stage has a ``reset_sync`` of its own by the north pins, and eight copies of a third flop each clear a share of the stage, so that the clear reaches ``fso_*`` within the port's output delay. The output stage is therefore cleared and released one edge after the input stage.

In clk_core every register is reset synchronously by ``core_reset``, a flop that follows the synchronized reset at each edge, and the SRAM wrappers clear their enables from the same flop. So every flop whose output reaches a wrapper input changes only at a clock edge, and no reset can present a new address with an old write enable. The port handshake flops (``la_tready``, ``dv_tready``) sample the synchronized reset itself, so they fall at the edge at which ``core_reset`` rises, the third after the pin falls, and no beat is accepted at an edge where the core is in reset.

=============  ===========  =====================================================
reset          minimum      effect alone
=============  ===========  =====================================================
rst_core_n     8 clk_core   tready low and cv_tvalid low from the third edge; all
                            pipelines, frames, tokens and copies cleared; an
                            outstanding table access ends with ERROR; after release
                            the initialization pass runs, then bypass until a copy
                            with ENABLE arrives. Tables and registers are kept;
                            the counts, frame stamp and flash area restart from 0
                            and reach STATUS, FLASH_AREA and EVENTS with the next
                            copy.
rst_fab_n      8 clk_fab    registers and IRQ state to their reset values; a table
                            access the core has already taken completes in the core;
                            the next copy brings ENABLE = 0, so the core drops to
                            bypass after its open frames. Memories are kept.
rst_fs_n       4 clk_fs     pass-through input stage cleared at the second edge,
                            output stage at the third.
=============  ===========  =====================================================

The minimum lengths hold with all three clocks running. Eight clk_fab cycles (160 ns) cover the core's view of a dropped request and the return of its acknowledge. After a core reset the initialization pass (1.8 us) outlasts any handshake still in flight, so no stale acknowledge is taken for a new request. The holding registers of a table access and the configuration shadow carry no reset, and the core captures them once, in the cycle in which its synchronized request rises, so a ``rst_fab_n`` in mid-transfer never changes what the core writes.

Clock grades
~~~~~~~~~~~~

From release 3.0 (stepping D) clk_core runs at 148.5 MHz (6.734 ns), the 1080p60 pixel rate, and the same die also serves the 140 MHz grade (7.142 ns). clk_fab and clk_fs keep their periods, so every figure that adds clk_core and clk_fab cycles is derived again for both grades. A level that crosses between them is acted on within three edges of the receiving clock, two in the synchronizer and one in the state that reads it.

==========================================  =======================  ==============  ==============
figure                                      count                    140 MHz         148.5 MHz
==========================================  =======================  ==============  ==============
rst_core_n, minimum                         8 clk_core               57.1 ns         53.9 ns
rst_fab_n, minimum                          8 clk_fab                160 ns          160 ns
dropped request and its acknowledge         3 clk_core, 3 clk_fab    81.4 ns         80.2 ns
initialization pass                         256 clk_core             1.83 us         1.72 us
copy that carries a register write          8 clk_fab, 10 clk_core   32.4 clk_core   33.8 clk_core
window access, core's part                  11 clk_core              78.6 ns         74.1 ns
==========================================  =======================  ==============  ==============

The minimum reset lengths stay in cycles of their own clocks. Eight clk_fab cycles still cover the core's view of a dropped request and the fall of its acknowledge with half of the 160 ns to spare, and the initialization pass still outlasts any handshake in flight.

A register write that lands just after the shadow was loaded waits for the copy in flight and is carried by the next one. From the write's address phase this takes the transfer's two clk_fab cycles with its wait state, two crossings into clk_fab, three crossings into clk_core and the cycle in which the frame controller takes the copy. That is about half of the 64 clk_core cycles of Configuration copies at both grades. It grows with the clk_core frequency, because most of it is counted in clk_fab cycles.

Only the core's part of a window access is counted in clk_core cycles: three to take the request, five to read the memory and raise the acknowledge, and three for the acknowledge of a previous access to fall. It is shorter at 148.5 MHz, so an access never takes more clk_fab cycles than at 140 MHz and stays within the 16 of :doc:`interface` (Memory windows) at both grades. The register unit bench, whose core answers one cycle sooner than the block, measures at most 8 clk_fab cycles at either period. The four clk_core cycles in which READY falls after ``rst_core_n`` (28.6 ns at 140 MHz, 26.9 ns at 148.5 MHz) are shorter than two clk_fab cycles at both grades, so a table access cut by a core reset ends within 7 clk_fab cycles.

Clock gating
------------

Release 2.0 (stepping C) puts clock gates in front of the register banks that hold for part of the time, to save the clock power of their flops. Release 1.3's function is kept: every gate either opens exactly when its bank loaded in release 1.3, or opens on a shallow superset of that condition, and the bank then keeps its own load condition in the data path. Each gate is a ``clock_gate`` (``sg13g2_slgcp_1``, a latch ahead of the AND) with ``scan_en`` on its test enable, so every gate is open in ``shift``. A gate in front of a bank with an asynchronous reset also opens during that reset, because a reset held from power-up has no edge of its own.

The synthesized netlist of RTL 2.0 has 173 gates in front of 9,008 of its 9,892 flops. 46 of them, all in the two meters, were there in release 1.3.

==================  =====  =====  =====  =====================================================
unit                gates  flops  gated  flops left on the free clock
==================  =====  =====  =====  =====================================================
u_frame_ctrl           10  1,465  1,391  state, handshakes, stream positions
u_meter_in             33  1,327  1,285  beat flags, valid bits
u_meter_out            33  1,265  1,223  beat flags, valid bits
u_gain_interp          22  1,190  1,091  valid bits, tuser and tlast stages
u_reg_bridge            8    848    819  handshakes and synchronizers
u_lin_ram[0..3]         8    808    768  address (the meter asks in nearly every beat)
u_hist_ram[0..3]       12    624    608  enables
u_ahb_regs             12    440    403  ENABLE, response, IRQ state
u_gain_ram[0..3]       12    432    416  enables
u_gain_ctrl             6    329    226  settings loaded at the sweep start
u_fs_pipe               0    288      0  loads in every clk_fs cycle
u_tile_history          4    244    240
u_pixel_limiter         3    220    208  valid, tuser and tlast stages
u_orec_ram[0..1]        6    216    208  enables
top                     2    123     60  port valid, tuser and tlast, ready, core reset
u_out_format            1     44     40  cv_tvalid, cv_tuser, cv_tlast
u_flash_predictor       1     23     22  the violation flag, which follows AREA_LIMIT
==================  =====  =====  =====  =====================================================

The gates are of three kinds:

- Exact enables. The register file has one gate per register from ACTIVE to CEILING, and the status, the bridge's holding registers, shadow and copy, the frame controller's copies and the interpolator's frame registers load through gates that open on their release 1.3 load condition.
- Supersets. Where the load condition is too deep for a gate enable, the gate opens on a shallow or registered superset and the bank keeps its condition in the data path, so it reloads its own value in the extra cycles. The frame controller's late and violation counters open on a look-ahead SOF or line end, a delayed SOF or a sweep that may start. The 256-word wrappers' address flops open on any request of their bank, with a registered copy of the sweep's busy standing for the sweep's requests, and load only with a request.
- Data behind a valid bit. The port data registers, the pixel stages of the interpolator and the limiter, ``cv_tdata``, the meters' samples, lookup and product stages, the updater's read stages and write record, the sweep's two stages, the SRAM wrappers' write data and masks and their read capture load only with a beat or with the valid bit of the stage before. They hold their last value otherwise, where release 1.3 loaded them in every cycle. Nothing reads them while their valid bit is low, and the one place where the held value leaves the block is ``cv_tdata`` outside ``cv_tvalid`` (:doc:`interface`, Video ports).

Smallest gated bank
~~~~~~~~~~~~~~~~~~~

The energies come from the typical Liberty view (``sg13g2_stdcell_typ_1p20V_25C.lib``) at 0.097 ns of input slew, with 0.023 pF on the gated clock:

==============================================  ==========  =======================================
energy per clock cycle                          pJ          Liberty, internal power
==============================================  ==========  =======================================
gate's clock pin, every cycle (E_cp)            0.0146      ``sg13g2_slgcp_1`` CLK, 0.0073 + 0.0072
gated clock while open (E_g)                    0.0147      ``sg13g2_slgcp_1`` GCLK from CLK, 0.0089 + 0.0058
scan flop's clock pin, data held (E_ff)         0.0212      ``sg13g2_sdfrbpq_1`` CLK, 0.0105 + 0.0107
==============================================  ==========  =======================================

The gate's leakage (416 pW) is below 0.00001 pJ a cycle and is left out. A toggle of the gate's enable costs 0.019 pJ rising and 0.027 pJ falling. A bank of N flops that is closed in a share s of the cycles saves s N E_ff a cycle and costs E_cp + (1 - s) E_g:

.. code-block:: text

   s N 0.0212  >=  0.0146 + (1 - s) 0.0147
   N s         >=  1.38 - 0.69 s,   so N s >= 1.38 covers every s

We gate a bank when N s >= 2, which leaves about 0.013 pJ a cycle for the enable logic, and when N >= 8. The second bound is not an energy one (two flops that are always closed would break even). It keeps down the number of gates, each of which is a sink that the clock tree must balance.

The smallest gated banks are the address registers of the ten 256-word wrappers (``u_hist_ram``, ``u_orec_ram`` and ``u_gain_ram``), 8 flops each, which need s >= 0.25. A history or output-record bank is addressed a few cycles per tile, by the updater or the output meter, and by the sweep in the blanking. A gain bank is addressed once per segment of a line and in every cycle between delayed frames. By these counts each of them is closed in more than 90% of the cycles of a 1080p frame. This share is estimated from the access pattern and was not measured. The next smallest are the initialization counter (9 flops, closed after the 256-cycle pass) and WINDOW and LOOP (10 and 11 flops, closed but for a register write).

Mutants of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's function checks on ``signoff/anteater_c.toml`` catch 28 of 30 mutants over all modules and 18 of 20 in control logic. Mutant 21 (no reset on the second stage of the copy request's synchronizer) and mutant 92 (the ``~reset_n`` term of the divider's result gate) were proved to change no output. Mutants 3 (the test enable of a linearization bank's data gate stuck at 1) and 14 (``u_hist_ram[2]``'s memory enable stuck at 1) were set aside, since they change only a RAM's idle pins. These survive:

=======  ===============================================================  ===========================================================
mutant   change                                                           outcome
=======  ===============================================================  ===========================================================
27       ``init_active | gain_interp_req[bank]`` stuck at 1 in the        Enable only. The gain address gates are then always open,
         gain banks' address enable                                       and the address flops still load only with a request, so
                                                                          no register takes another value.
18       bit 5 of the reset value of ``u_gain_interp``'s x register       A register value, never an output. The release 1.3
                                                                          survivor (Mutant survivors below), and no stimulus can
                                                                          show it.
95       ``frame_start`` stuck at 0 in ``u_meter_in``'s in-raster term    Function. raster from a zero start catches it, as for
                                                                          release 1.3 (Mutant survivors below).
96       ``table_answer`` inverted in the enable of ``u_reg_bridge``'s    Function. ``table_rdata`` then takes the held read data in
         answer gate                                                      every clk_fab cycle but the answer, so ``ahb_hrdata``
                                                                          shows the next window read's word during that read's wait
                                                                          states, and the same word in its data phase. A case that
                                                                          reads two window words of different value and checks
                                                                          ``ahb_hrdata`` while ``ahb_hreadyout`` is low catches it.
                                                                          AHB leaves the read data open in wait states, so the bench
                                                                          does not check it there.
=======  ===============================================================  ===========================================================

Free clock sinks
~~~~~~~~~~~~~~~~

A register that a later metal ECO adds to a control unit loads in most cycles, so it cannot join a gated leaf, and a gate's own leaf is 0.4 to 0.8 ns early. Stepping C's clk_core tree therefore keeps free sinks on balanced, ungated leaves in each control unit, whose mean arrival lies within the clock's register arrivals at the slow corner. Each unit keeps at least as many as release 1.3's ECO added to the frame controller (eleven registers), rounded up, and the others half of that or a quarter:

=====================  ===================
unit                   free sinks, at least
=====================  ===================
``u_frame_ctrl``       16
``u_gain_ctrl``        8
``u_flash_predictor``  4
``u_reg_bridge``       8
=====================  ===================

Spare cells
~~~~~~~~~~~

Release 2.1 carries spare cells, so that a late change can be made in the metal and via layers alone. Such a change can only rewire cells that are already placed, so the spares must hold the registers and gates that the block's own late changes needed. All three of them (releases 1.1 to 1.3) were in the frame controller. By cell kind they were:

==========================================  ===================  ===================
kind                                        release 1.2, run 32  release 1.3, run 37
==========================================  ===================  ===================
scan flop ``sg13g2_sdfrbpq_1`` and its tie  1 + 1                11 + 11
inverters                                   13                   77
two-input NAND                              1                    56
two-input NOR                               0                    35
AOI (``a21oi``, ``a22oi``, ``a221oi``)      0                    43
OAI (``o21ai``)                             0                    30
XOR and XNOR                                26                   34
multiplexer ``mux2``                        21                   0
buffers                                     0                    24
AND, OR and AND-OR, two to four inputs      64                   29
NAND and NOR, three and four inputs         1                    27
all cells                                   128                  377
==========================================  ===================  ===================

Release 1.3's cells were copied from the new RTL's synthesis, cone by cone, and 72 cells of the old cones were removed, so the frame controller grew by 305 cells. A change of that size mapped by hand onto spare gates needs fewer. Its 11 registers and their 11 ties come from the spare flops and their own ties, the 24 buffers are not needed, and about half of the 77 inverters are absorbed by choosing NAND or NOR, and AOI or OAI, for the right polarity. That leaves about 221 gates, which we give each control unit as nine groups of the following 24 gates:

==============  ===============  ========
cell            kind             in a group
==============  ===============  ========
``nand2_1``     two-input NAND   6
``nor2_1``      two-input NOR    4
``inv_1``       inverter         4
``a21oi_1``     AOI              2
``a22oi_1``     AOI              2
``o21ai_1``     OAI              2
``xnor2_1``     XNOR             2
``mux2_1``      multiplexer      1
``buf_2``       buffer           1
==============  ===============  ========

The AND, OR and wider gates of both changes are built from the two-input gates. Every control unit gets at least as many spare flops as its free-sink requirement (Free clock sinks), spread over its groups, and each unit of the pixel path one group with two flops. Each group has its own ties, at most eight inputs on each because of the library's fanout limit. The spares by unit, from the placement step of release 2.1:

=====================  ======  =====  =====  ====  =========
unit                   groups  flops  gates  ties  area, um2
=====================  ======  =====  =====  ====  =========
``u_frame_ctrl``       9       16     216    72    3,416.5
``u_gain_ctrl``        9       8      216    71    2,901.2
``u_flash_predictor``  9       4      216    67    2,618.2
``u_reg_bridge``       9       8      216    71    2,901.2
``u_meter_in``         1       2      24     8     393.7
``u_meter_out``        1       2      24     8     393.7
``u_tile_history``     1       2      24     8     393.7
``u_gain_interp``      1       2      24     8     393.7
``u_pixel_limiter``    1       2      24     8     393.7
``u_out_format``       1       2      24     8     393.7
all                    42      48     1,008  329   14,199.5
=====================  ======  =====  =====  ====  =========

The 14,200 um2 lie inside release 2.0's outline, which the chip has taken, and within the 20,000 um2 that it leaves at about 53% utilization.

A spare gate has every input on a tie of its group and its output open. A spare flop takes the clk_core tree on its clock pin, ``scan_en`` on its scan enable and its place in a scan chain on its scan input and output, with its reset on a tie-high and its data input on a tie-low, so the tester shifts through it. Names give the unit and the group (``u_frame_ctrl.spare_3_flop_0``, ``u_frame_ctrl.spare_3_nand2_1_5``, ``u_frame_ctrl.spare_3_tielo_2``). The netlist proofs hold ``scan_en`` low, so a spare flop loads its tie and feeds only the next flop's scan input, and no spare can be seen from an output or a register that the RTL has. Sign-off's structure check accepts the spares with no entry of the configuration.

A later change in the metal layers may do the following:

- connect a spare gate's inputs to existing nets in place of its ties, and its output to the loads of the change;
- connect a spare flop's data input, and its reset in place of the tie-high, to the change's nets, and its output to the change's loads, keeping its scan input, its scan output's link to the next flop and its scan enable;
- cut and rejoin existing nets, and leave the replaced cells in place with their inputs tied.

It must not add, move, resize or remove a cell, fill included, nor change a clock net, a pin, the outline or the grid. Sign-off judges such a change with its ``frozen`` check against release 2.1's routed database (``start`` at that DEF, ``keep`` with ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``). The chip's scan patterns are made again after any such change, because the function of the chains' flops changes.

The register block (``u_ahb_regs``, 440 flops on clk_fab) and the pass-through (``u_fs_pipe``, on clk_fs) hold no spare group, and every spare flop is on clk_core. A new control bit, a changed register field that needs a flop, or any change in the pass-through therefore needs new base layers. Release 2.2's change of the ID register needed no flop, and was made with two spare gates beside the read multiplexer. Release 2.2 reads 0x464C_4301 at offset 0x000, where every earlier release reads 0x464C_4101 (Anteater-FLA interface, ID register, which lists every release's value). The next base-layer revision should add groups to the register block and the pass-through, with spare flops on clk_fab and clk_fs, as stepping D does (below).

Spare cells of stepping D
~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping D (release 3.0) keeps release 2.1's 42 groups on clk_core as they are and adds groups of the same 24 gates on the two other clocks: two by the register block on clk_fab and one at each pass-through stage on clk_fs. We size them for the changes that those units would take:

- A new 8-bit field in the register map. Most counts and steps of the map are 8 bits wide (tile width and height, trim step, frame and event counts), and a wider field needs new base layers.
- A control bit written through the register map, with its two-flop synchronizer at the pass-through.
- A pass-through control flop at either stage.

A spare flop hangs on the ungated clock, so a field bit must hold its value through a select on its data input. The read side needs an AND with the register's select and an OR into the read bit, and a field at a new offset needs its own write strobe and read select from ``data_index``.

================================================  ========  =====  =====
change                                            clock     flops  gates
================================================  ========  =====  =====
8-bit field, one flop a bit                       clk_fab   8
field load with hold, 2 gates a bit                                16
field read multiplexer, 2 gates a bit                              16
decode of a new offset                                             6
control bit, its load and read                    clk_fab   1      5
synchronizer of the control bit                   clk_fs    2
pass-through control flop and its enable          clk_fs    1      4
================================================  ========  =====  =====

The register block's share is 9 flops and 43 gates, so it gets two groups (48 gates) with 5 and 4 flops. A pass-through change can land at either stage, so each stage's group holds all 3 clk_fs flops, and its 24 gates leave room for gating a few of the 16 control bits. The spares by unit, from the placement step of the stepping D trial on RTL 2.2:

=====================  ========  ======  =====  =====  ====  =========
unit                   clock     groups  flops  gates  ties  area, um2
=====================  ========  ======  =====  =====  ====  =========
release 2.1's units    clk_core  42      48     1,008  329   14,199.5
``u_ahb_regs``         clk_fab   2       9      48     17    1,112.2
``u_fs_pipe``          clk_fs    2       6      48     16    914.5
all                              46      63     1,104  362   16,226.2
=====================  ========  ======  =====  =====  ====  =========

The register block's groups stand among its ungated clk_fab registers, placed as release 2.1's are. Each pass-through group stands in the corridor's end nearest to where its stage's flops land, between the corridor's blockage and the stage. Its 3 flops, 24 gates and 8 ties fill 4 rows at the 36 um row width (two flops to a row), so the floorplan moves each corridor blockage back by 4 rows and the stages keep stepping C's 80 um. Wire length alone leaves the input stage free to sit at either end, and in a first trial global placement put both stages in the head, so stepping D's floorplan holds the input stage to the foot and the output stage to the head by placement regions.

Each spare flop's clock pin is on its own clock's root before the tree is built, so the tree builder puts it on an ungated leaf of that clock, and the stitch takes it into that clock's chain (8 for clk_fab, 9 for clk_fs). Stepping D's spare check holds every group to release 2.1's rules on its own clock. It also follows each chain from its scan input and finds every spare flop in a chain of its own clock, and it needs a group whose flops all stand within 40 um of the flops of each pass-through stage and of the register block.

Proof against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence checker pairs registers by name, or frees them after the reset, and compares every output and SRAM pin in every cycle. It has no way to compare ``cv_tdata`` only with ``cv_tvalid``, or an SRAM's address and data only with its enable, so both of its runs of RTL 2.0 against RTL 1.3 are NOT-EQUIVALENT on the banks that now hold between beats. ``make equivalence-13-20`` therefore builds a miter of both releases with the open formal tools and checks it for a bounded number of cycles from one common start state, with the resets released. It compares ``cv_tdata`` only when ``cv_tvalid`` is high, each SRAM's ``A_ADDR`` only when ``A_MEN`` is high, and ``A_BM``, and ``A_DIN`` under ``A_BM``, only when ``A_MEN`` and ``A_WEN`` are high. Every other output and macro pin is compared in every cycle, and 10,052 flop bits pair by name. The start assumes the sweep engine idle, because RTL 2.0's registered copy of the sweep's busy flag stands for its requests at the SRAM gates. It found no difference within 4 cycles (67 s), and ``make test-equivalence-13-20``, a copy whose limiter takes one stage's enable from the next stage's valid bit, fails on ``cv_tdata`` at step 3. This is a bounded check, not a proof: it covers neither start states in which the releases already differ, nor resets, nor more than 4 cycles (a run to 5 cycles took 266 s, and the sixth had not ended after 20 minutes). The rest of the function rests on the locked bench, which passes on RTL 2.0 and both of stepping C's netlists in both simulators, and on the proofs of stepping C's netlists against RTL 2.0.

``make proof-13-20`` tries to remove those limits by induction on the same miter, with the resets free. Its invariant pairs every register by name and holds 142 banks equal only while the valid bit of their reader is set. Its facts tie RTL 2.0's own registers to release 1.3's state (each wrapper's ``capture_q``, ``sweep_busy_q`` while the sweep runs, reads or has writes queued, and ``line_moved`` for the interpolator's resync line), and a lemma of release 1.3 alone says that the sweep's reads, queue and second stage are empty unless it runs. The step assumes the invariant in any state and asserts it, with every output check, in the next. The base holds the resets low for 3 cycles from a common power-up state and asserts the invariant, and compares the outputs, after them. Every check runs as one solver process with a time-out, and a time-out fails. ``make test-proof-13-20`` runs the step on the copy of ``make test-equivalence-13-20``.

The proof is not closed (run 48). The step fails on the held write data of both output-record banks, and 15 outputs behind multipliers and wide adders stay undecided, because their inputs agree only under a valid bit. PDR did not prove the lemma, and the base fails on the read captures, which RTL 2.0 can hold stale through a reset from power-up. So RTL 2.0 is still shown equal to RTL 1.3 only for 4 cycles from a common start, and the proof leaves unchecked the output-record write data, the banks behind multipliers, the lemma and the base. It also models the three clocks as one, keeps ``scan_en`` and ``test_mode`` low, and lets the asynchronous resets act at the next clock edge.

Modes and test
--------------

``func`` is the normal mode. In ``shift``, ``scan_en`` and ``test_mode`` are high and every clock runs at 40 ns (25 MHz). Every flop is a scan flop. There are ten chains, eight on clk_core, one on clk_fab and one on clk_fs, so no chain changes clock and no lockup latch is needed. Scan ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched by placement. Scan ports have an input budget of 10 ns and an output budget of 10 ns in ``shift``. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on ``scan_en``. ``test_mode`` bypasses the reset synchronizers through a kept ``sg13g2_mux2_1`` in each, so that with ``test_mode`` low no reset pin reaches a flop but its synchronizer.

Memories
--------

All fourteen memories are single-port IHP macros behind wrappers that register every input and capture ``A_DOUT`` in flops at the macro's pins. A read requested in cycle t returns data in cycle t + 3. ``A_DLY`` is tied high and the BIST port is tied off.

================  ===============================  =======================================
instances         macro                            content
================  ===============================  =======================================
u_hist_ram[0..3]  RM_IHPSG13_1P_256x48_c2_bm_bist  word A (0 even, 1 odd), word B (2, 3)
u_orec_ram[0..1]  RM_IHPSG13_1P_256x32_c2_bm_bist  MO and I, by column parity
u_gain_ram[0..3]  RM_IHPSG13_1P_256x32_c2_bm_bist  two gain halves, by row and column parity
u_lin_ram[0..3]   RM_IHPSG13_1P_64x64_c2_bm_bist   input lanes 0 and 1, output lanes 0 and 1
================  ===============================  =======================================

Clock offset of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are clocked from an early branch of the clk_core tree. The offset must cover the macros' input hold with stepping B's 60 ps uncertainty at both corners, and leave the read path its margin. In the slow-corner Liberty views the input hold requirement is largest on ``A_DIN``, 1.08 to 1.11 ns for a clock slew up to 0.1 ns and a sharp data edge, and ``A_ADDR`` needs about 0.85 ns. Clock to ``A_DOUT`` is 5.26 to 5.57 ns over the load range. The wrapper flop that drives the pin launches 0.30 ns after its clock at the fast end of the slow corner, and we allow 0.05 ns of skew inside the macro branch:

.. code-block:: text

   offset >= hold + uncertainty - clock_to_q + skew = 1.09 + 0.06 - 0.30 + 0.05 = 0.90 ns

At the fast corner the same terms come from the fast views. ``A_DIN`` of the 256x48 macro needs the most, 0.42 to 0.43 ns for the same clock slews and a sharp data edge (``A_ADDR`` 0.34 to 0.39 ns), and the wrapper flop launches 0.12 ns after its clock at the smallest load:

.. code-block:: text

   offset_fast >= 0.43 + 0.06 - 0.12 + 0.05 = 0.42 ns

The offset is measured as the mean register clock arrival less the mean SRAM clock pin arrival. The read path then has 7.142 - 0.200 (uncertainty) - 5.57 (clock to ``A_DOUT``, 5.3 ns with the 5% derate) + 0.90 - 0.15 (capture setup) = 2.1 ns of slack at the least offset, and the fast-corner hold of the ``A_DOUT`` capture flops keeps over 1 ns.

The clock tree builds the register trees without the macros and hangs the SRAMs on a branch of their own from a tap beside the clock port. Buffers then go ahead of the register trees' root, one at a time, until both offsets are met with 0.04 ns to spare. The trim estimates the tree's wires with Metal4's resistance and capacitance, because the platform's figure for clock wires put the offset 0.10 ns above the extracted one at both corners (runs/ record 20). The fast figure binds, and on the routed layout of run 21 the offset is 1.068 ns at the slow corner and 0.455 ns at the fast one (``make layout-targets``, ``make clocks``).

Stepping B
----------

Stepping B is a timing ECO on stepping A's routed database for the long-life grade. It raises the hold uncertainty from 40 to 60 ps and keeps every pin's transition within the SDC's 0.9 ns limit at the slow corner.

The 0.9 ns limit bounds the range over which the library's tables were characterized. Sign-off extracts the layout with the flow's own rules, which lie about 11% from nominal, and a chip's final extraction with the foundry's rules can read a few percent more load on a long net. From release 1.3 we keep 5% of the limit in hand for that difference, so stepping B's worst transition must stay at or below 0.85 ns on sign-off's slow parasitics. ``make transition-b13`` holds that target. On stepping B 1.2's sign-off parasitics the same check reads 0.8957 ns at ``rebuffer12198/A`` (run 36), and ``make test-transition-b13`` sees it fail on stepping B 1.3 against a target of 0.70 ns.

The repair that meets it runs on the routed layout, extracted as sign-off extracts it (the PDK's cut resistances, and the slow corner's capacitance scaled by 1.12), and mends every pin over 0.80 ns, 11% under the limit. The 0.05 ns between the repair's aim and the target covers the nets that the repair changes, which are routed again after it. Up to release 1.2 the repair ran only on global-route estimates with 25% in hand. That did not hold at ``rebuffer12198/A``, whose input net runs 1,379 um around the SRAM column at x = 1,171 um where its Steiner estimate is about 400 um. An ``sg13g2_inv_2`` drives it, and sign-off reads 0.27 pF on it against 0.18 pF at the placement estimate.

Stepping D
----------

Stepping D (releases 3.0 and 3.1) runs clk_core at 148.5 MHz in stepping C's die and keeps its outline, pins and grid (:doc:`stepping_d`). Inside the kept core (3,492,339 um2, macros 782,287 um2) the layout check's 54% leaves 1,103,576 um2 for cells, about 33,000 um2 above release 2.1's routed cells. That budget holds the spare groups on clk_fab and clk_fs (2,027 um2), the registers that RTL 3.0 adds and the repair at 6.734 ns. Release 3.0's layout took 1,105,518 um2 (54.1%, over it). Release 3.1 lays the same RTL out with 80 ps of extra hold margin into the SRAMs in place of 100 and takes 1,100,058 um2 (53.9%, run 75).

RTL 3.0 is RTL 2.2 with the ID of stepping D and five changes for the long paths of the trial routes at 6.734 ns (run 66). Three of them keep every cycle: the table access return's memory select comes from 22 flops decoded a cycle early, the register bridge gives the kind and bank of a table access from flops, and every memory bank takes its own copy of the initialization flag. The gain interpolator's word selects are decoded into flops with the last token stage. The luminance meters register the lane memories' read data before the linearization, so their results come one clk_core cycle later than in RTL 2.2. A look-ahead beat then reaches the tile history 15 cycles after its register, a record of a meter is last read 9 cycles after its tile completed, and the output meter writes its records 17 cycles after the delayed beat, inside the 32 cycles of the VBLANK_MIN table. AREA and VIOLATION are taken with 8 cycles to spare. No figure of the interface moves.

Three registers of RTL 2.2 have no partner in RTL 3.0, the last stage of the table access return's kind, bank and half (``tbl_kind_q[2]``, ``tbl_bank_q[2]``, ``tbl_half_q[2]``), whose decode the 22 select flops hold. The ``tables`` run of the locked bench reads every memory through its window, so it covers the new select as it covered the old one, and the netlists are proved equal to RTL 3.0.

Size
----

The estimate was about 31,000 cells. The first synthesis counted 40,524 logic cells at 30 tile columns and 39,241 at 20 (buffers and ties aside), so the block is built with ``TILE_COLUMNS`` = 20, the nearer count. The core size follows from 52% utilization in :doc:`floorplan`.

Verification
------------

The top-level testbench drives the block through its ports only and checks every corrected beat, every AHB response and the status registers against the reference model, which is written from this document and :doc:`interface`. A run is selected by its ``+test`` name. Every run checks the 6-cycle latency of each beat, the handshake outputs and the pass-through.

==============  =================================================================================
run             what it drives
==============  =================================================================================
workload        the whole grid at 16 x 4 tiles with a third of it flashing, throughput figure
duty            idle cycles and ancillary beats on both streams, lines and frames past the raster
reset_core      core reset in mid-frame with AHB traffic, and stepped across window writes
reset_fab       fab reset in mid-frame and an access in the first cycle after it
reset_fs        three pass-through resets while frames run
reset_min       each reset alone and all together, stepped across table writes and copies
pairing         dropped and repeated delayed frames, a late sweep, a tile size change
stamps          stamps that wrap, tiles that leave the raster for 258 frames and return
tables          initialization values, window rules, table writes cut by a core reset
raster          enabled first frame since power-up, range checks, partial tiles, short lines
random          two random configurations, each with a threshold change between frames
short_vblank    five blankings below VBLANK_MIN (200, 8, 16, 8 and 120 cycles), then VBLANK_MIN
vblank_zero     a sweep beside one delayed frame, whose last beat waits 0 to 16 cycles, and the
                next delayed frame after a gap of 0 to 8 cycles or a blanking of short_vblank
early_close     delayed frames that close early, once after a sweep beside them and three times
                in a row, enabled and with ENABLE cleared, each followed by bypass
short_source    both streams short of ACTIVE_HEIGHT for a sustained episode, at every offset of
                the delayed SOF, then ACTIVE written to the source's height and recovery
==============  =================================================================================

In short_vblank the model is followed in several copies. At each delayed SOF after a short blanking one copy takes the new token and another finds its sweep still running, so the frame reuses the previous half and configuration and counts a late sweep, or takes the older token that was not taken yet. A copy that a corrected beat, EVENTS or IRQ_STATUS contradicts is dropped, and the run fails when none is left. The flagged tiles stay flagged through the short blankings, so a sweep that reads a tile the next look-ahead frame has already updated computes the same gain. The integrator deepens at every sweep, which gives every token gains of its own. From the first delayed frame after a blanking of VBLANK_MIN the single model must hold again. The other runs use blankings of 4 cycles per used tile plus 360, capped at VBLANK_MIN, and expect every delayed frame to take its own token. For their small grids this is stricter than the blanking rule requires.

vblank_zero runs on a 20 x 3 raster of two 16 x 4 tiles, where a frame lasts 30 cycles and the sweep beside it ends near its last beat. Each step sends three frames. The first one's period ends with no idle cycle, so delayed frame A reuses the previous half and its sweep runs beside A. A's last beat waits a number of idle cycles (the stretch), and delayed frame B follows after the gap. Every gap of 0 to 8 cycles and every blanking of short_vblank runs with every stretch of 0 to 16 cycles, which gives 204 steps. B either takes the new token or reuses A's half and counts a second late sweep, which EVENTS tells apart. Besides the copies of short_vblank, the bench follows a copy in which the sweep that would start at A's close waits for the sweep beside A, and is replaced at the next look-ahead close. The run fails unless every gap of 4 cycles or fewer shows both outcomes. On release 1.1 the outcome changes where the gap and the stretch add up to 10 cycles.

early_close uses a single model that takes every new token, and EVENTS is read after every frame, where the late-sweep rule gives one expected count for each:

==========================  ==========================================================================
case                        stimulus
==========================  ==========================================================================
after a sweep beside it     a blanking of 8 cycles starts the sweep beside the next delayed frame,
                            which then closes early
three in a row              three delayed frames, each three lines short of the counted height
three with ENABLE cleared   the same, with ENABLE written 0 while the first short frame is open
==========================  ==========================================================================

After each case the core must report bypass, once ENABLE is cleared where it is still set. From release 1.3 early_close also sends a full look-ahead frame N, a one-line frame N + 1 that N + 2's SOF closes early, and N + 2 followed by a blanking of 8 cycles, so that delayed frame N + 1 takes N's untaken token while N + 2's sweep is pending. ``+test=pairing +then=early_close`` runs both tests in one simulation.

Release 1.3's bench checks EVENTS through the register bus after every frame in pairing, early_close, vblank_zero and short_source, against the count that the late-sweep rule gives for that frame. It adds these cases to those runs:

- pairing expects the counts of the rule for its dropped and repeated frames, its core reset and its tile size change, and adds a dropped copy, a copy repeated in place of the next, two delayed copies inside the first look-ahead frame after a core reset (the first cut by the second, which ends at its one-line counted end before that frame closes), and a delayed stream that pauses while three look-ahead frames open, so that the window drops the oldest and a later token pairs.
- vblank_zero tells the outcome of each step from the corrected beats (own token, an older token or a reused half), expects one count for an own token and two otherwise, and checks every count modulo 256, and the walk passes 0xFF.
- short_source adds a delayed SOF while its own sweep still runs after a later one-line frame closed early, one line late, one cycle late and on the early close's own beat; a delayed-only short source for eight frames at offset 0 and eight at 32 cycles; ENABLE cleared and set again inside the both-short episode at its walked offsets, where the bench follows the outcomes of the disabled frames' window; and, after each episode, a delayed SOF in the idle cycle that follows a look-ahead SOF that closed a frame early, the one phase in which a frame that closed early could be swept beside a delayed frame.

short_source runs one sustained episode three times: at 16 x 4 tiles with 8 source lines of a 12-line programme, at 16 x 64 tiles (the tile height of 1080p) with 100 lines of a 128-line programme 32 pixels wide, and at 16 x 4 tiles for 64 frames with a stale row. In each episode the delayed SOF steps every frame through one line early, one cycle early, the look-ahead SOF's beat, one cycle late and one line late, twice. Software then writes the source's height into ACTIVE, and the bench checks every corrected beat against the model and EVENTS after every frame. The late count must grow by one per episode frame and stop from delayed frame M on. In the recovery, the delayed frame beside M runs one line behind the look-ahead stream at 16 x 4 tiles and one line ahead at 16 x 64, so both ways in which the sweep finds that frame past M's height are taken. In the stale-row episode only row 2 of the 12-line grid is flagged before the episode, with an area under AREA_LIMIT, and rows 0 and 1 then flash with a violation at TRIM_STEP 0xFF for 64 frames at one cycle late, the phase where release 1.1 swept every frame. In bypass the bench then reads row 2's gain words and output records, which must be 0x8000_8000 with a zero integrator. Two more phases drive the order of beats in one cycle: full look-ahead frames with delayed frames three lines short, whose next delayed SOF falls on the look-ahead counted end, on the next look-ahead SOF, and one cycle after it with and without a look-ahead beat in that cycle; and a sweep still running at a delayed SOF after a later one-line look-ahead frame has closed early, where the bench follows both outcomes and reads EVENTS inside the next frame.

The table gives release 1.3's testbench. In release 1.0, vblank_zero was short_vblank with no idle cycle in its third short blanking, and early_close did not exist. short_source is new in release 1.2. The sign-off bench takes at most twelve runs. Release 1.0's sign-off runs every test of its own bench except vblank_zero. Release 1.1's runs vblank_zero in place of short_vblank, whose blankings it contains, and early_close after pairing in one run (``+test=pairing +then=early_close``). Release 1.2's runs the same twelve, with short_source after reset_fs in one run (``+test=reset_fs +then=short_source``), and release 1.3's the same twelve again.

Release 1.0's misses
~~~~~~~~~~~~~~~~~~~~

Release 1.0 failed vblank_zero and early_close in both simulators. Its interpolator read the first cell's corners only between delayed frames, in a read of four cycles that ran while no delayed frame was open and the sweep was idle. After a sweep beside a delayed frame, the next frame that took the new token kept the older corners, when the earlier frame was followed by too few idle cycles for that read or closed early. In release 1.1 the corner registers also take every write to word 0 of gain banks 0 and 1, and both runs pass.

A trace of release 1.0's vblank_zero (``make trace-vblank``) showed the sequence. A delayed frame reused the previous half after a blanking of 16 cycles, and the sweep started beside it. The sweep wrote word 0 of bank 0 in half 0 while that frame was open, so no read between frames followed the write, and it ended and published the token of half 0 long before the frame's last beat. The next SOF followed that beat with no idle cycle and took the new token, but the corner registers still held the word of the sweep before. The first two segments of every top line start from these corners, so the first cell of that frame carried the older gains (24 beats) while the rest carried the new ones. The same bench on RTL 1.1 shows the corner register change at the edge where the write lands, and the frame starts from the new word.

Release 1.1's misses
~~~~~~~~~~~~~~~~~~~~

Release 1.1 fails short_source in both simulators (release 1.2's testbench and model on release 1.1's RTL, run 30). At the first frame of the episode, one line early, it counts no late sweep where one is due (EVENTS 0x0003 where the model reads 0x0103), since it counted at the next delayed SOF and not at the early close, and its count lags by one from there. Run part by part in one simulator, with the error limit lifted, it also shows these misses:

- In all three parts it sweeps beside the delayed frames that open one cycle after the look-ahead SOF, so each such frame is corrected with the gains of the frame before it and the beats differ from the next delayed frame on.
- In the recovery at 16 x 4 tiles the delayed frames M - 1, M and M + 1 differ in 166, 192 and 176 beats, and pairing returns only at M + 2. At 16 x 64 tiles the late count keeps growing after M.
- In the stale-row episode the row's gain words read 0x0040_0000 and its integrators 0xC000 (the floor of -16384), where 0x8000_8000 and 0 are due.

Release 1.2's misses
~~~~~~~~~~~~~~~~~~~~

Release 1.2 fails pairing, early_close, vblank_zero and short_source in release 1.3's bench (release 1.3's testbench and model on release 1.2's RTL, run 35). Each first fails on a count, since the two releases correct the video alike. The first miss of each run:

==============  ==================================================================================
run             first miss on release 1.2
==============  ==================================================================================
pairing         EVENTS 0x0003 where the model reads 0x0103, after the first dropped copy
early_close     EVENTS 0x0103 where the model reads 0x0203, in the case after a sweep beside the
                closing frame, where a delayed frame takes an older token
vblank_zero     B took an older token, so two late sweeps are due over the step, and one is counted
short_source    EVENTS 0x0503 where the model reads 0x0403, after delayed frame 10 at 32 cycles
                past the early close
==============  ==================================================================================

Open cases
~~~~~~~~~~

- The sweep beside a delayed frame that has passed the pending frame's height is judged by the model at that frame's line end or at the look-ahead close, and by the RTL in every cycle, one cycle later. They differ only when a look-ahead SOF falls in that cycle, which a blanking of VBLANK_MIN rules out. No run drives it.
- A look-ahead frame that both opens and ends on one beat while it closes a frame early, with a waiting delayed frame and a delayed SOF in that cycle, would decide two frames in one cycle. The RTL counts one and the model two. The counted end looks at the line count alone and not at ACTIVE_WIDTH, so an SOF beat that carries ``tlast`` ends its frame whenever ACTIVE_HEIGHT is 1, which is a legal value, and a one-beat line is only a line shorter than ACTIVE_WIDTH, which the block takes. The early close is what a legal source cannot give. At ACTIVE_HEIGHT of 1 a frame closes at its first ``tlast``, so the frame that the one-beat frame closes must have sent no line end at all since its SOF, and that is a source shorter than the programmed height, a configuration error (Source shorter than the programmed height). The case therefore needs ACTIVE_HEIGHT of 1 and such a source, with any ACTIVE_WIDTH, and no run drives it.

Mutants of the late-sweep change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make pairing-mutants-13`` runs hand-made mutants of release 1.3's frame controller through short_source, early_close, vblank_zero, pairing and raster, and each must fail at least one of them. Four are release 1.2's mutants drawn again: the early-close mark stuck at 0, no sweep beside a frame past the pending height, the early close taken after the delayed SOF, and the quiet look-ahead side judged by its register alone. Two of release 1.2's six are gone, because the late-sweep rule removes their logic: the count at an early close (the count is now decided at the later event) and the running sweep's exception (a delayed frame whose own sweep still runs now always counts). The new logic has eight: no unpairing of a waiting frame, no later-token pairing, no waiting for the close, the sweep's stamp taken without the open frame, the newest frame's enable for every pair, unity ignored for a disabled frame at the SOF and at the close, and no three-frame window.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off's mutant check leaves these survivors:

- ``raster_pos`` in ``gain_interp``, bit 5 of the reset value of the x register (x resets to 32). The x position only reaches the outputs through the in-raster term, which needs an open frame. After a reset no frame is open, and only an SOF beat opens one. That beat takes x = 0 whatever the register holds and loads the register from it. No output can show the mutant.
- ``lum_meter`` in ``u_meter_in``, ``frame_start`` stuck at 0 in ``frame_start | in_raster``. At an SOF beat the in-raster term uses the meter's copy of the active width, which still holds the previous frame's width, and x = 0 is inside unless that copy is 0. The copy has no reset and is loaded at every look-ahead SOF with a legal width (16 or more). Only the first SOF since power-up can find a 0 there. The raster run kills the mutant from a zero start (in Verilator on a copy of the RTL that carries it, the mean of tile 0 reads 0x0A90, where 0x0AEB is expected), and does not from an all-ones or a four-state start. The mutant check starts its runs with every flop at 1, so no input can show it there.

The pass-through's reset synchronizer without the reset of its second stage is caught by reset_fs. Each assertion of ``rst_fs_n`` must clear ``fso`` before the next clk_fs edge.

Releases
--------

================  ==========  ==================================================================
release           commit      change
================  ==========  ==================================================================
1.0               c15b345     first release, both steppings signed off in run 23
1.1               0d54926     the first cell's corners follow the writes to word 0 of gain banks 0 and 1
1.2               fb1410c     a source shorter than ACTIVE_HEIGHT freezes the gains and counts a late sweep per frame
1.3               3cda4a4     one late-sweep count per delayed frame, decided in frame order; stepping B's transition target
================  ==========  ==================================================================

Release 1.1 changes the interpolator and the gain memory wrapper only. Every port, register, latency and pipeline stage is as in release 1.0. The reason was vblank_zero, which failed on release 1.0 in both simulators in ``make bench`` (run 23's checkout), and the trace of run 25, which showed the cause (verification, release 1.0's misses). The change is ``eco/release_1.1.patch`` on release 1.0's RTL and testbench, and both steppings were changed by a functional ECO on release 1.0's routed databases (run 26).

In release 1.1 the registers of the first cell's corners take each write to word 0 of banks 0 and 1 under its bit mask, at the edge where the write lands in the macro, besides the read between frames. A delayed frame then takes its first cell's gains from the half that it reads, whatever the gap since the previous frame and whether or not that frame closed at its counted end. The read between frames still runs, and its order with the sweep is unchanged.

Release 1.2 changes the frame controller only. Every port, register, latency and pipeline stage is as in release 1.1. The reason was short_source, which failed on release 1.1's RTL (release 1.1's misses above): under a sustained short source release 1.1 swept at one phase of the two streams, correcting each delayed frame with the previous frame's gains and counting no late sweep, froze the gains at the others, and after ACTIVE was written returned to correct pairing two frames late, or not within the test, depending on the phase. The change is ``eco/release_1.2.patch`` on release 1.1's RTL, testbench and model, and both steppings were changed by a functional ECO on release 1.1's routed databases.

In release 1.2 the controller keeps a register of whether the pending sweep's frame closed early, and never starts that sweep beside a delayed frame. It counts one late sweep at each early close of an enabled frame and none for that frame at a delayed SOF. It takes a look-ahead beat ahead of a delayed beat of the same cycle, as the model does. It also starts the pending sweep beside a delayed frame that has taken the pending frame's height in lines while the look-ahead side is closed, which brings correct pairing back after ACTIVE is lowered.

Release 1.3 changes the frame controller's late-sweep count only. Every port, register, latency and pipeline stage is as in release 1.2, and so is the corrected video. The reason was release 1.3's bench, which release 1.2 fails (release 1.2's misses above): release 1.2 counted a late sweep at a delayed SOF that found no token, or at an early close, so a frame that took an older token counted nothing, a delayed-only short source counted its first frame only, and a disabled frame corrected with stale gains was not counted. The change is ``eco/release_1.3.patch`` on release 1.2's RTL, testbench and model, and stepping A was changed by a functional ECO on release 1.2's routed database. Stepping B at 1.3 is stepping B's timing ECO with the transition repair of the Stepping B section, on stepping A at 1.3.

In release 1.3 the controller keeps the number of look-ahead frames that wait for their delayed SOF (two bits), a flag for a delayed frame that opened before its look-ahead frame closed, the enables of the two look-ahead frames before the newest, and the stamp of the pending sweep's frame and of the token (three bits each), eleven registers in all. It decides each delayed frame's late sweep once, as Late sweeps gives.


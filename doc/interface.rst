Anteater-FLA interface
======================

This is what software and the surrounding chip see of the block: its ports, its registers and memory windows, and the outcome wherever two requests meet. The function behind them is in :doc:`spec`.

Ports
-----

=================  =====  ===========  ====  ==========================================
port               dir    width        side  clock, meaning
=================  =====  ===========  ====  ==========================================
clk_core           in     1            W     video clock, 140 or 148.5 MHz
rst_core_n         in     1            W     core reset, active low, asynchronous assertion
la_tdata           in     40           W     clk_core, look-ahead video ``{Cr, Y1, Cb, Y0}``
la_tvalid          in     1            W     clk_core
la_tready          out    1            W     clk_core, from a flop
la_tuser           in     2            W     clk_core, bit 0 SOF, bit 1 ancillary
la_tlast           in     1            W     clk_core, last beat of a line
dv_tdata           in     40           W     clk_core, delayed video, same format
dv_tvalid          in     1            W     clk_core
dv_tready          out    1            W     clk_core, from a flop
dv_tuser           in     2            W     clk_core
dv_tlast           in     1            W     clk_core
cv_tdata           out    40           E     clk_core, corrected video
cv_tvalid          out    1            E     clk_core, no ``tready``: the output never stalls
cv_tuser           out    2            E     clk_core
cv_tlast           out    1            E     clk_core
clk_fab            in     1            E     register clock, 50 MHz
rst_fab_n          in     1            E     register reset, active low
ahb_hsel           in     1            E     clk_fab, AHB-Lite slave select
ahb_haddr          in     16           E     clk_fab
ahb_htrans         in     2            E     clk_fab
ahb_hwrite         in     1            E     clk_fab
ahb_hsize          in     3            E     clk_fab
ahb_hwdata         in     32           E     clk_fab
ahb_hready         in     1            E     clk_fab
ahb_hreadyout      out    1            E     clk_fab
ahb_hrdata         out    32           E     clk_fab
ahb_hresp          out    1            E     clk_fab
irq                out    1            E     clk_fab, level, from a flop
clk_fs             in     1            S     pass-through clock, 125 MHz
rst_fs_n           in     1            S     pass-through reset, active low
fsi_data           in     128          S     clk_fs, frame-store read data
fsi_ctrl           in     16           S     clk_fs, frame-store read control
fso_data           out    128          N     clk_fs, ``fsi_data`` two cycles later
fso_ctrl           out    16           N     clk_fs, ``fsi_ctrl`` two cycles later
scan_en            in     1            E     scan shift enable
test_mode          in     1            E     test mode, bypasses reset synchronizers
scan_in            in     10           E     scan chain inputs
scan_out           out    10           E     scan chain outputs
=================  =====  ===========  ====  ==========================================

Timing budgets at the ports, counted from the mean clock arrival at the port registers:

===========================  ==============  ===============
ports                        input delay     output delay
===========================  ==============  ===============
la_*                         2.5 ns          3.2 ns (la_tready)
dv_*                         3.6 ns          3.2 ns (dv_tready)
cv_*                                         3.2 ns
ahb_*, irq                   9 ns            9 ns
fsi_*                        3.6 ns
fso_*                                        4.0 ns
scan_in, scan_out (shift)    10 ns           10 ns
===========================  ==============  ===============

Every port is specified with an ``sg13g2_buf_4`` driver and a 10 fF load.

Video ports
~~~~~~~~~~~

``la_tready`` and ``dv_tready`` are high whenever the core is out of reset and its initialization pass is over, and low otherwise. After ``rst_core_n`` falls they fall at the third rising clk_core edge, and a beat accepted at the first three edges is lost in the reset. A beat is accepted at a rising edge of clk_core where ``tvalid`` and ``tready`` are both high. While they are high the block accepts a beat on both inputs in every cycle. A delayed beat accepted at edge t appears on ``cv_*`` from edge t + 6 for one cycle, with ``cv_tvalid`` high, its ``tuser`` and ``tlast`` unchanged, and its data corrected (:doc:`spec`, Pixel limiter). Ancillary beats keep their data. ``cv_tvalid`` is low in every other cycle, and from the third rising clk_core edge after ``rst_core_n`` falls.

In a cycle with ``cv_tvalid`` low the other ``cv_*`` outputs carry no beat, and a sink must not read them. They hold:

==========================  ==================================================  ==================================================
output                      release 1.3                                         release 2.0
==========================  ==================================================  ==================================================
``cv_tdata``                the word on ``dv_tdata`` six edges earlier,         the corrected data of the last delayed beat,
                            accepted or not, through the limiter at unity       until the next one; any value from a core reset
                            gain: clamped to the legal range, or unchanged      to the next beat, and from power-up to the
                            where ``dv_tuser[1]`` was high                      first beat the flops' power-up state
``cv_tuser``, ``cv_tlast``  ``dv_tuser`` and ``dv_tlast`` six edges earlier,    the same as release 1.3
                            accepted or not, also during a core reset and the
                            initialization pass
==========================  ==================================================  ==================================================

In release 2.0 the port data registers load only with an accepted beat, and the pixel stages only with their valid bit (:doc:`spec`, Clock gating), so a word on ``dv_tdata`` that is not accepted never reaches ``cv_tdata``. ``cv_tuser`` and ``cv_tlast`` stay on the free clock, so they are known six edges after the inputs are.

Pass-through
~~~~~~~~~~~~

``fso_data`` and ``fso_ctrl`` equal ``fsi_data`` and ``fsi_ctrl`` two clk_fs cycles earlier. Both stages are cleared by ``rst_fs_n`` through reset synchronizers, so the outputs are zero from the third rising clk_fs edge after its assertion and carry data until then. The input stage is released at the second rising clk_fs edge after ``rst_fs_n`` rises and the output stage at the third, so the outputs carry data again from the fourth edge.

AHB-Lite slave
--------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). Only 32-bit aligned transfers are supported. A transfer with ``ahb_hsize`` other than 2, with ``ahb_haddr[1:0]`` not zero, or to an address that the map does not name, and a write to a read-only register, end with a two-cycle ERROR response and have no effect. Register reads, and writes to registers without a range, complete with no wait state. A write to ACTIVE, TILE, STEP, WINDOW or ATTEN takes one wait state, in which the value is checked. A read of an unused bit returns 0.

From the second rising clk_fab edge after ``rst_fab_n`` falls until the release, the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low and registers no address phase, so no transfer has an effect. A transfer whose data phase ends at the first two edges completes as usual, so the master must keep a write's ``ahb_hwdata`` valid to its end, and a register write is then undone by the reset. A transfer still in its data phase at the second edge ends at the next edge with OKAY, a read returning the ID word. The reset ends two clk_fab cycles after ``rst_fab_n`` rises, when the reset synchronizer releases it, and the first transfer may have its address phase in the next cycle. The master must not address the block before then.

Registers
~~~~~~~~~

=======  ===========  ====  ===========  =======================================================
offset   name         type  reset        fields
=======  ===========  ====  ===========  =======================================================
0x000    ID           RO    by release   [7:0] METAL_REVISION, [15:8] STEPPING, [31:16] BLOCK_CODE (ID register below)
0x004    CTRL         RW    0x0000_0000  [0] ENABLE
0x008    ACTIVE       RW    0x0438_0780  [10:0] ACTIVE_WIDTH (16 to 2044, a multiple of 4), [26:16] ACTIVE_HEIGHT (1 to 2047)
0x00C    TILE         RW    0x0040_0060  [7:0] TILE_WIDTH (16 to 128, a multiple of 4), [23:16] TILE_HEIGHT (4 to 128, even)
0x010    STEP         RW    0x0000_199A  [15:0] STEP_THRESHOLD (1 to 65535)
0x014    DARK         RW    0x0000_CCCC  [15:0] DARK_THRESHOLD
0x018    WINDOW       RW    0x0000_073C  [6:0] WINDOW_FRAMES (1 to 127), [10:8] FLASH_LIMIT (1 to 7)
0x01C    AREA_LIMIT   RW    0x0007_E900  [21:0] AREA_LIMIT, pixels
0x020    ATTEN        RW    0x0000_4000  [15:0] ATTEN_GAIN (0 to 32768)
0x024    LOOP         RW    0x0000_4002  [2:0] GAIN_SHIFT, [15:8] TRIM_STEP
0x028    CEILING      RW    0x0000_6666  [15:0] OUT_CEILING
0x02C    GRID         RO    derived      [4:0] COLS_USED, [12:8] ROWS_USED, [23:16] LAST_WIDTH, [31:24] LAST_HEIGHT
0x030    RECIP        RO    derived      [12:0] RECIP_WIDTH, [30:16] RECIP_HEIGHT
0x034    NORM0..3     RO    derived      0x034, 0x038, 0x03C, 0x040: [16:0] RECIP, [27:24] SHIFT of class 0 to 3
0x044    STATUS       RO    0x0000_0000  [0] READY, [1] BYPASS, [2] DERIVING, [3] VIOLATION, [15:8] FRAME, the frame stamp F when the copy is taken (:doc:`spec`, Tile history)
0x048    FLASH_AREA   RO    0x0000_0000  [21:0] AREA of the last enabled look-ahead frame
0x04C    EVENTS       RO    0x0000_0000  [7:0] enabled look-ahead frames whose sweep starts with VIOLATION set, [15:8] late sweeps (counts, wrapping)
0x050    IRQ_STATUS   W1C   0x0000_0000  [0] violation, [1] late sweep
0x054    IRQ_ENABLE   RW    0x0000_0000  [0] violation, [1] late sweep
=======  ===========  ====  ===========  =======================================================

A write of a value outside a field's range ends with ERROR and leaves the register unchanged. Bits outside the fields are ignored on writes. A write to a read-only register (ID, GRID, RECIP, NORM0 to NORM3, STATUS, FLASH_AREA, EVENTS) ends with the two-cycle ERROR response, with no wait state before it, and leaves the register unchanged, as a write to a read-only window does. ``irq`` is high while any bit of IRQ_STATUS & IRQ_ENABLE is set. The reset values are those of a 1920 x 1080 raster with tiles 64 lines high and just wide enough for the built columns to cover the line (96 pixels at ``TILE_COLUMNS`` = 20, 64 at 30), a 60-frame window, a tile flagged at its seventh transition (more than three flashes, as BT.1702 allows three), a quarter of the picture, and thresholds for a table whose full scale 65535 stands for 200 cd/m2 (20 cd/m2 step, 160 cd/m2 dark level).

The derived registers (GRID, RECIP, NORM0 to NORM3, defined in :doc:`spec`, Tiles) are recomputed after every write of ACTIVE or TILE and after ``rst_fab_n``. DERIVING is high for at most 200 clk_fab cycles meanwhile, and no configuration copy is given to the core until it clears.

STATUS.READY is high while the core is out of reset and its initialization pass is over. STATUS.BYPASS is the core's bypass state (:doc:`spec`, Initialization and bypass). READY and BYPASS reach clk_fab through two-flop synchronizers. VIOLATION, FRAME, FLASH_AREA and EVENTS arrive with each configuration copy. When a copy brings a violation count that differs from EVENTS[7:0], IRQ_STATUS[0] is set, and a late-sweep count that differs from EVENTS[15:8] sets IRQ_STATUS[1], so the first copy after ``rst_fab_n`` or ``rst_core_n`` sets the bit of every count that is not then equal.

ID register
~~~~~~~~~~~

ID names the block, the base layers of the die and the revision of its metal layers. The fields hold for every value other than 0x464C_4101.

=======  ==============  =================================================================
bits     field           meaning
=======  ==============  =================================================================
[31:16]  BLOCK_CODE      0x464C in every release
[15:8]   STEPPING        ASCII capital letter of the base-layer set, 0x43 for stepping C, 0x44 for stepping D
[7:0]    METAL_REVISION  0 for a stepping's base layers, one more for each change made in the metal layers alone
=======  ==============  =================================================================

The value 0x464C_4101 is reserved. Every release before 2.2 reads it, on steppings A, B and C alike, so it names no stepping, although the fields would decode it as stepping A, metal revision 1. A driver that reads 0x464C_4101 must not decode it, and knows only that the die is one of releases 1.0 to 2.1. We chose release 2.2's value among encodings of the same meaning as the one that best suits a change in the metal layers alone.

From release 3.0 each bit of METAL_REVISION is wired to one of two tie cells of its own, a tie-high and a tie-low, which sit beside the read multiplexer. A later metal revision of stepping D therefore changes the field by moving those connections, and needs no spare gate.

=======  ==========  ===========  =========================
release  stepping    ID           fields
=======  ==========  ===========  =========================
1.0      A and B     0x464C_4101  reserved
1.1      A and B     0x464C_4101  reserved
1.2      A and B     0x464C_4101  reserved
1.3      A and B     0x464C_4101  reserved
2.0      C           0x464C_4101  reserved
2.1      C           0x464C_4101  reserved
2.2      C           0x464C_4301  stepping C, metal revision 1
3.0      D           0x464C_4400  stepping D, metal revision 0
3.1      D           0x464C_4400  stepping D, metal revision 0
=======  ==========  ===========  =========================

Memory windows
~~~~~~~~~~~~~~

==============================  ====  ====================================================
address                         type  content
==============================  ====  ====================================================
0x1000 + 0x200 t + 8 s + 4 h    RW    linearization table t (0 to 3, = ``u_lin_ram[t]``), entry s (0 to 63), half h (0: bits 31:0, 1: bits 63:32)
0x2000 + 0x800 b + 8 a + 4 h    RO    ``u_hist_ram[b]`` word a, half h (1: bits 47:32)
0x4000 + 0x400 b + 4 a          RO    ``u_orec_ram[b]`` (b = 0, 1) word a
0x5000 + 0x400 b + 4 a          RO    ``u_gain_ram[b]`` (b = 0 to 3) word a
==============================  ====  ====================================================

A window access is accepted only when CTRL.ENABLE is 0, STATUS.READY and STATUS.BYPASS are 1, and the last configuration copy given to the core had ENABLE clear. That ENABLE is kept through ``rst_fab_n`` and is unknown from power-up to the first copy, so a window access before the first copy after either may end with ERROR. Any other window access ends with ERROR and has no effect, and so does a write to a read-only window. An accepted access holds ``ahb_hreadyout`` low for at most 16 clk_fab cycles with clk_core at 140 or 148.5 MHz (:doc:`spec`, Clock grades). A table write writes one half of the entry through the bit mask.

Where requests meet
-------------------

=========================================================  ==========================================================
case                                                        outcome
=========================================================  ==========================================================
pixel access and sweep on one memory bank                  pixel side first (updater, meters, interpolator), the sweep waits
updater and sweep on a history bank in one cycle           updater first, the sweep waits one slot; a sweep's write-back is dropped if the updater wrote to its bank since the sweep read the tile
sweep and output meter on an output record                  output meter first, the sweep waits; they meet only when the sweep runs beside a delayed frame
sweep and interpolator on a gain bank                       interpolator first, the sweep waits; they meet only beside a delayed frame, and use different halves
AHB window access and any video access                      cannot meet: windows are open only in bypass, where no unit reads the memories
AHB access while the core is reset or initializing          ERROR at once, or ERROR when the reset arrives during the access
ENABLE written while a look-ahead frame is open             applies from the next look-ahead frame, corrected one frame later
ACTIVE or TILE written while frames run                     the same; the first frame with the new size is fresh
two look-ahead frames end before a sweep can start          the older pending sweep is discarded
delayed SOF before the token of its frame                   previous half and configuration reused (those of the token that the last sweep replaced, where the delayed stream had not taken it), late-sweep count + 1
delayed SOF before its look-ahead frame closes              counted + 1 at that close, unless the frame is disabled and the delayed frame passes at unity
look-ahead frame closes early, ENABLE set                   its sweep never runs, and its delayed frame reuses the previous half and counts + 1
source shorter than ACTIVE_HEIGHT on one or both streams    late-sweep count + 1 for every delayed frame that is not corrected with its own frame's sweep; pairing returns two frames after ACTIVE is written, three when only the delayed stream is short and its SOFs come before the look-ahead SOFs
a delayed frame dropped by the frame store                  not counted; the next delayed frame takes the newest token and pairs with its frame
a delayed frame repeated in place of the next one           paired with the next look-ahead frame and corrected with its gains, not counted
look-ahead SOF before the counted end                       the open frame closes, the new one opens, a copy is requested
rst_fab_n during a table access already taken by the core    the access completes with the data held before the reset
rst_fab_n during a configuration copy                        the core takes either the held copy or the reset values, never a mixture
rst_core_n during a table access                            the AHB transfer ends within 7 clk_fab cycles of the assertion (four clk_core cycles for READY to fall, three clk_fab cycles through its synchronizer and the bridge, two for the ERROR response), with OKAY only if the core had already completed the access, and a write that ends with ERROR may or may not have taken effect
rst_core_n while a table write is at the SRAM pins          the write completes to the right word or not at all
=========================================================  ==========================================================

Register bridge
---------------

Two 4-phase handshakes cross between clk_fab and clk_core, each synchronized by two flops on each side:

- Table access, requested by clk_fab. Address, data and direction are held in reset-free registers while the request is high. The core captures them in the cycle its synchronized request rises, performs the access in bypass, and raises its acknowledge with the read data held stable until the request falls.
- Configuration copy, requested by clk_core. The core holds its status snapshot stable while its request is high. On the synchronized request clk_fab captures the status and loads the reset-free shadow with the registers, then acknowledges. The core captures the shadow in the cycle its synchronized acknowledge rises.

A new request waits until the previous acknowledge has fallen. READY and BYPASS are single-bit levels with their own synchronizers.

Release 1.1
-----------

Release 1.1 keeps every port, register, field, reset value, latency and window of release 1.0. Only the corrected video differs, and only where release 1.0 broke the blanking rule:

- A delayed frame that follows the previous one after 4 or fewer idle cycles, when a sweep ran beside that frame, now takes its first cell's gains from the half that it reads. Release 1.0 gave the first cell the gains of the sweep before.
- After a delayed frame that closed early, the next frame's first cell likewise takes the gains of the new token. In release 1.0 it kept those read before the early close.

Software needs no change. EVENTS and IRQ_STATUS count late sweeps as in release 1.0.

Release 1.2
-----------

Release 1.2 keeps every port, register, field, reset value, latency and window of release 1.1. It changes the corrected video and EVENTS only under a source that is shorter than ACTIVE_HEIGHT, and after ACTIVE is lowered:

- A look-ahead frame that closes early is never swept beside a delayed frame. Under a source shorter than ACTIVE_HEIGHT every delayed frame carries the gains of the last sweep before the episode. Release 1.1 corrected each delayed frame with the previous frame's gains at one phase of the two streams, with no late sweep counted, and froze the gains at the others.
- EVENTS[15:8] grows by one at every early close of an enabled look-ahead frame, so a short source counts one late sweep per frame from its first frame, at every phase. Release 1.1 counted one at a delayed SOF only, and none at the phase where it swept.
- When ACTIVE is lowered below the height that a delayed frame carries, the sweep also runs beside that delayed frame once it has taken the new height in lines. After ACTIVE is written to a short source's height, correct pairing returns at the second look-ahead frame after the write. In release 1.1 it returned two frames later with the delayed stream one line behind, and not within the test with it one line ahead.

A late sweep on every frame means that the source is shorter than ACTIVE_HEIGHT, or that the frame store does not return every frame (:doc:`integration`).

Release 1.3
-----------

Release 1.3 keeps every port, register, field, reset value, latency and window of release 1.2, and the corrected video. Only EVENTS[15:8] and IRQ_STATUS[1] change. Delayed frame k pairs with look-ahead frame k, and its late sweep is decided once, at the later of its delayed SOF and its look-ahead frame's close. It counts one when the delayed frame is not corrected with its own frame's sweep (for a disabled frame, when it does not pass at unity), whatever the cause. At most one frame is decided in a cycle, so the count grows by one at a time. Compared with release 1.2:

- A delayed frame that takes an older token, one that was never taken, now counts. Under a short blanking, or when only the delayed stream falls short, every such frame counts, where release 1.2 counted the first only.
- A delayed frame whose own sweep still runs at its SOF counts, also when a later look-ahead frame has closed early since that sweep started.
- A disabled frame whose delayed copy opens within about 34 cycles of its close reuses the previous delayed frame's half and enable. When that frame was enabled, the disabled frame is attenuated and now counts.
- A delayed frame that the frame store drops is not counted, and one that it repeats in place of the next is paired with the next look-ahead frame (:doc:`spec`, Late sweeps).

Release 2.0
-----------

Release 2.0 keeps every port, register, field, reset value, latency and window of release 1.3, its corrected video, EVENTS and IRQ_STATUS. It adds clock gates to most register banks (:doc:`spec`, Clock gating). The only change that a port shows is ``cv_tdata`` in the cycles where ``cv_tvalid`` is low, which now holds the last corrected beat (Video ports above). A sink that reads ``cv_tdata`` only with ``cv_tvalid``, as AXI4-Stream requires, sees no difference.

Release 2.2
-----------

Release 2.2 keeps every port, register, field, reset value, latency and window of releases 2.0 and 2.1, and their function. Only the ID register changes. It reads 0x464C_4301, stepping C at metal revision 1, and gains its fields (ID register above).

Release 3.0
-----------

Release 3.0 (stepping D) keeps every port, register, field, reset value, latency and window of release 2.2, and its function. clk_core runs at 148.5 MHz, the 1080p60 pixel rate, and the same die also serves the 140 MHz grade. The port budgets keep their values in ns. The ID reads 0x464C_4400, stepping D at metal revision 0 (ID register above).

Release 3.1
-----------

Release 3.1 is stepping D laid out again, with release 3.0's RTL, ports, registers, latencies, windows and clock grades. Its ID reads 0x464C_4400 as release 3.0's does, since both are stepping D at metal revision 0 and differ only in their layout.

Release 3.2
-----------

Release 3.2 is stepping D with its function mended, laid out again in the same die, pins and grid. Its ID reads 0x464C_4400, since releases 3.0 and 3.1 were never signed off and no silicon carries them. Compared with release 3.1, the ports show these changes:

- WINDOW resets to 0x0000_073C and FLASH_LIMIT ranges from 1 to 7, so at the reset values a tile is flagged at its seventh transition and three flashes within the window pass. Word A of the history holds a seventh stamp in bits 44:37.
- Each reset acts at clock edges only. ``la_tready``, ``dv_tready`` and ``cv_tvalid`` fall at the third rising clk_core edge after ``rst_core_n`` falls, ``fso_*`` are zero from the third clk_fs edge after ``rst_fs_n`` falls, and the AHB slave takes the reset at the second clk_fab edge (AHB-Lite slave above).
- The corrected video differs only where release 3.1 broke the specification: after a change of size whose first frame closed early, for a tile that short lines left incomplete for 256 frames or more, for a delayed frame that reused the previous half while a sweep wrote it, and for a frame that could complete a tile within the drain of the close before it.

Release 3.3
-----------

Release 3.3 is stepping D with two more mends to its function, laid out again in the same die, pins and grid. Its ID reads 0x464C_4400, since release 3.2 was never signed off and no silicon carries it. Compared with release 3.2, the ports show these changes:

- Bits 47:45 of history word A, read through the window, hold the epoch of the frame that last updated the word (:doc:`spec`, Tile history). Release 3.2 read them as zero.
- The corrected video, FLASH_AREA, STATUS.VIOLATION and EVENTS differ only where release 3.2 broke the specification. It compared a tile that a fresh frame had left incomplete with the history of the old grid's tile at the same address, and it updated a look-ahead frame of 8 to 14 beats whose next SOF followed within 15 cycles of its own with the previous frame's stamp, fresh bit and thresholds.

Release 3.4
-----------

Release 3.4 is stepping D with one more mend to its function, laid out again in the same die, pins and grid. Its ID reads 0x464C_4400, since release 3.3 was never signed off and no silicon carries it. Its ports, registers, fields, latencies and windows are release 3.3's. The corrected video, FLASH_AREA, STATUS.VIOLATION, EVENTS and the history words read through the window differ only where release 3.3 broke the specification: when an epoch step reached the oldest epoch while a fresh sweep ran, it kept history words whose epoch value had come round and compared later measurements with them.

Release 3.5
-----------

Release 3.5 is stepping D with one more mend to its function, laid out again in the same die, pins and grid. Its ID reads 0x464C_4400, since release 3.4 was never signed off and no silicon carries it. Its ports, registers, fields, latencies and windows are release 3.4's. The corrected video, FLASH_AREA, STATUS.VIOLATION, EVENTS and the history words read through the window differ only where release 3.4 broke the specification: while the epoch values were run out, a frame that opened after a fresh sweep had dropped a clear, or after the 128-frame rule had brought the value round, was not fresh and compared its measurements with history of the value's earlier use. In release 3.5 those frames are fresh (:doc:`spec`, Frame pairing): they count no transition, and once the values have run out the frames stay fresh until the fresh sweep after a clean clearing sweep starts, one frame longer than release 3.4 held them.

TRU interface
=============

This is what a neighbour sees of TRU at its ports and registers. It is written
so that a testbench can be built from it alone. Internal structure is in the
plan (doc/spec.rst).

All streaming ports are on ``gpu_clk`` and use valid/ready. A transfer takes
place at a rising edge of ``gpu_clk`` where both valid and ready are 1. Every
ready and valid driven by TRU comes straight from a register, gated only by the
gpu_clk domain's reset (see `Resets`_), so none depends on an input in the same
cycle. A source may raise valid at any time and must then hold valid and data
until the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``gpu_clk``
     - in
     - 1.35 GHz (740.7 ps) in functional mode, 100 MHz in scan shift
   * - ``reg_clk``
     - in
     - 100 MHz, asynchronous to ``gpu_clk``
   * - ``gpu_rst_n``
     - in
     - active low, asynchronous assertion; low across at least 4 rising edges of ``gpu_clk``
   * - ``reg_rst_n``
     - in
     - active low, asynchronous assertion; low across at least 4 rising edges of ``reg_clk``
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1 in scan test; bypasses the reset synchronizers and opens every clock gate; 0 in functional mode
   * - ``scan_in[C-1:0]``, ``scan_out[C-1:0]``
     - in, out
     - scan chains, C = ``SCAN_CHAINS`` (see the plan, Scan)

Geometry
--------

A work tile is 32 pixels wide and 16 pixels tall, so 16 x 8 quads of 2 x 2
pixels. Tiles come down a tile column from top to bottom, then the next column
starts. A tile column holds ``COLUMN_TILES`` tiles (register 1). Frames follow
each other with no gap and no special handling.

Within a tile the 128 quads come block by block. Block ``b`` (0 to 7) is an
8 x 8 pixel block at block column ``b % 4`` and block row ``b / 4``. Within a
block the 16 quads come in row-major order. Quad ``i`` of block ``b`` has the
quad index ``16 b + i`` and sits at tile quad column ``qx = 4 (b % 4) + i % 4``
and tile quad row ``qy = 4 (b / 4) + i / 4``.

Within a quad, pixel 0 is top left, pixel 1 top right, pixel 2 bottom left and
pixel 3 bottom right. Pixel ``k`` of a quad lies at tile pixel
``(2 qx + k % 2, 2 qy + k / 2)``.

The history window is 64 pixels wide. Window pixel column ``x_w = 16 + x_t``
for tile pixel column ``x_t``, so the window reaches 16 pixels to either side of
the tile column.

A history record is 64 bits:

========  =======  ============================================
bits      field    meaning
========  =======  ============================================
[10:0]    red      R of R11G11B10, unsigned 11-bit float code
[21:11]   green    G, unsigned 11-bit float code
[31:22]   blue     B, unsigned 10-bit float code
[55:32]   depth    24-bit depth
[63:56]   age      0: shaded this frame, 1 to 254: reused that many frames, 255: invalid
========  =======  ============================================

Age 255 marks a record that holds no history (columns outside the frame). The
fill source must send it there, and TRU never produces it. TRU writes age 0
only for a reshaded pixel and keeps every reused pixel's age between 1 and 254
for every ``MAX_AGE`` setting.

Quad stream in (west)
---------------------

``quad_valid``, ``quad_data[303:0]``, ``quad_ready``. Input budget 296 ps, and
296 ps for ``quad_ready``.

============  ==========================================================
bits          field
============  ==========================================================
[32k+15:32k]  pixel k motion x, signed, 4 fraction bits (k = 0 to 3)
[32k+31:32k+16]  pixel k motion y, signed, 4 fraction bits
[128+24k+23:128+24k]  pixel k current depth
[255:224]     color bound minimum, R11G11B10 as in a record
[287:256]     color bound maximum, R11G11B10
[288]         first quad of a tile
[289]         first tile of a tile column
[290]         last tile of a tile column
[291]         first tile of a frame
[292]         history invalid (release 1.4.1; reserved in release 1.4)
[303:293]     reserved, send 0
============  ==========================================================

Motion is in pixels from the current pixel to its position in last frame's
history, so positive y points down. Bits 289 to 291 are meaningful on a tile's
first quad only. TRU counts quads, tiles and column position itself and follows
its own counts. It compares bit 288 with them on every quad, and bits 289 and
290 on a tile's first quad, and any difference sets ``STATUS.sequence_error``.
Bit 291 is not checked.

History invalid (bit 292) is read on a tile's first quad only and is ignored
on the other quads. The pre-pass sets it on every tile of a new view's first
frame, so that no tile of that frame is matched against the old view's history. A tile
taken with it at 1 reshades every pixel with reason 1, as ``CONTROL.enable``
at 0 does, and sets ``STATUS.history_invalid_seen``. Like the configuration,
it applies to the whole tile. Release 1.4 ignores the bit, and a pre-pass that
sends 0 there sees no difference between the releases.

``quad_ready`` is low while the history rows or the writeback position that
the next quad needs are not yet available (see the plan, Admission), for one
cycle at a column's first quad when ``COLUMN_TILES`` changes just then, and
during the hold of the first quad after a reset described under History fill
in. It does not depend on ``quad_data``.

History fill in (west)
----------------------

``fill_valid``, ``fill_data[511:0]``, ``fill_ready``. Budget 408 ps.

A beat holds two horizontally adjacent quads of one window quad row:
``fill_data[255:0]`` is the quad at even window quad column ``2 j`` and
``fill_data[511:256]`` the quad at ``2 j + 1``. Within each 256-bit quad word,
pixel ``k``'s record is at bits ``[64k+63:64k]``.

The fill stream carries one band for each tile, in tile order. A band is the
16 pixel rows (8 quad rows) of the window beside one tile: 8 quad rows of 16
beats, 128 beats. Rows come top to bottom and within a row ``j`` runs from 0
(window pixel columns 0 to 3) to 15 (columns 60 to 63). The band for tile
``n`` of a column is its own rows, so the stream is the frame's history row by
row, column after column, with no band above a column's first tile and none
below its last.

The first quad of a column of more than one tile, the first after a reset
among them, is taken only once the column's first two bands have arrived.
After a reset into a column of one tile the first quad waits for that tile's
band and is then held 48 cycles more, so it is taken no sooner than 48 cycles
after the band's last beat, and an always-valid fill gains that much lead.
Otherwise a quad row is taken once every row that its footprints can reach has
arrived. An always-valid fill runs about two bands ahead of the quads, and
TRU lowers ``fill_ready`` while the next beat's
ring row is still in use (see the plan, History window).

A fill source that is always valid keeps the full rate, one quad a cycle at
four lanes and one every other cycle at two, for every motion field and every
column height. Each strip of the window holds one band of rows, and the band
that such a fill writes while a tile is read is never read by that tile (see
the plan, Fill sequencer). The one wait is at the first quad of a taller column
after columns of one tile, which waits once, about 80 cycles, for the column's
second band.

Shaded-quad return in (west)
----------------------------

``shade_valid``, ``shade_data[127:0]``, ``shade_ready``. Budget 370 ps.

``shade_data[32k+31:32k]`` is pixel ``k``'s newly shaded R11G11B10 color. One
return is sent for each reuse result whose reshade mask is not zero, in the
order of those results, whether one pixel or four were reshaded. Colors of
pixels that were not reshaded are ignored.

Return latency bound. For full throughput each return must arrive within 480
``gpu_clk`` cycles of the edge at which its result was sampled, with
``drain_ready`` high. A later return is never lost and never deadlocks the unit.
It delays the drain of its quad, and the quad that would reuse that quad's
writeback position 512 quads later waits for it.

Reuse result out (east)
-----------------------

``result_valid``, ``result_data[151:0]``. Budget 333 ps. There is no ready.

==============  ========================================================
bits            field
==============  ========================================================
[3:0]           reshade mask, bit k for pixel k
[4+32k+31:4+32k]  pixel k reused color, R11G11B10; 0 when reshaded
[134:132]       8 x 8 rate code, on the block's last quad, else 0
[135]           last quad of its 8 x 8 block
[142:136]       quad index in the tile
[143]           last quad of the tile
[144+2k+1:144+2k]  pixel k reason: 0 reused, 1 no history, 2 depth, 3 color or age
==============  ========================================================

Latency. A quad taken at edge ``e`` is presented with ``result_valid`` 1 so
that the dispatcher samples it at edge ``e + 15``. The latency is 15 cycles for
every quad, whatever the traffic, stalls or configuration. A ``LANES = 2`` build
takes a quad at most every other cycle, and its latency is 16 cycles, so the
dispatcher samples the result at edge ``e + 16``. ``result_data`` has no meaning
while ``result_valid`` is 0.

Rate codes count the reshaded pixels ``N`` of the whole 8 x 8 block (0 to 64).
Code 0 means ``N = 0``. Otherwise the code is 1 plus the number of thresholds
``T1`` to ``T4`` (register 5) that ``N`` exceeds: 1 shades at 1 x 1, 2 at 2 x 1,
3 at 2 x 2, 4 at 4 x 2 and 5 at 4 x 4. Codes 6 and 7 are unused.

History drain out (east)
------------------------

``drain_valid``, ``drain_data[255:0]``, ``drain_last``, ``drain_ready``.
Budget 370 ps.

One beat per quad, in the order in which the quads were taken (block order
within each tile). ``drain_data[64k+63:64k]`` is pixel ``k``'s new history
record: the current depth from the quad stream, age 0 and the returned color
for a reshaded pixel, and the updated age and clamped color for a reused one.
``drain_last`` is 1 on a tile's last quad (index 127). The drain may begin
before a tile's last quad has been taken.

Register port (south)
---------------------

``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
``reg_ack``, ``reg_rdata[31:0]``, all on ``reg_clk``, budget 4 ns.

The port is a four-phase handshake. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until
``reg_ack`` rises. TRU raises ``reg_ack`` once the access is done, with
``reg_rdata`` valid for a read (0 for a write) and held while ``reg_ack`` is 1.
The master then drops ``reg_req``, and TRU drops ``reg_ack``. A new request may
be raised once ``reg_ack`` is 0. An access takes about 6 ``reg_clk`` cycles.

``reg_addr`` is a register index. Unlisted indexes read 0 and ignore writes.

=====  ================  ======  ==========  ===============================================
index  name              access  reset       fields
=====  ================  ======  ==========  ===============================================
0      CONTROL           RW      0x00000001  [0] enable reuse; with 0 every pixel is reshaded with reason 1
1      COLUMN_TILES      RW      0x00000008  [7:0] tiles per tile column, 1 to 255; writes use bits [7:0], and a field of 0 stores 1
2      DEPTH_TOLERANCE   RW      0x00000100  [23:0] largest accepted depth difference
3      COLOR_TOLERANCE   RW      0x00000010  [10:0] accepted distance outside the color bounds, in codes
4      MAX_AGE           RW      0x00000040  [7:0] history of this age or older is reshaded; bits [7:0] of a write are clamped to 1 to 254
5      RATE_THRESHOLDS   RW      0x30201008  [6:0] T1, [14:8] T2, [22:16] T3, [30:24] T4
6      STATUS            R/W1C   0x00000002  [0] sequence_error, sticky, write 1 to clear; [1] idle (read only); [2] history_invalid_seen, sticky, write 1 to clear (release 1.4.1)
7      TILE_COUNT        R       0           [31:0] tiles whose last result has left, wraps
8      RESHADE_COUNT     R       0           [31:0] reshaded pixels, wraps
9      ID                R       0x54520n05  n = LANES; [7:0] revision: 0x01 in release 1.4, 0x02 in release 1.4.1, 0x03 in release 1.5, 0x04 in release 1.6 and 0x05 in release 1.7
=====  ================  ======  ==========  ===============================================

Unused bits read 0. ``reg_rdata`` is 0 after a write. ``TILE_COUNT``,
``RESHADE_COUNT`` and ``STATUS.idle`` may show an event one cycle after it.
``STATUS.idle`` is 1 when no quad is in the pipeline and
every taken quad's drain beat has been transferred.

``STATUS.history_invalid_seen`` is set at most two ``gpu_clk`` cycles after the
edge that takes the tile's first quad. A clearing write that reaches the bit in
a later cycle clears it, and one in the same or an earlier cycle leaves it set.
Seen from the ports, a tile whose first quad is taken two or more ``gpu_clk``
cycles before the clearing request is registered on ``reg_clk`` is cleared, one
taken after ``reg_ack`` rises stays set, and in between either result is
correct. ``STATUS.sequence_error`` is set at most two ``gpu_clk`` cycles after
the edge that takes the quad, and meets a clearing write as
``history_invalid_seen`` does.

Configuration registers 0 and 2 to 5 are sampled when a tile's first quad is
taken, and the whole tile uses the sampled values. ``COLUMN_TILES`` is sampled
when the first quad of a column's first tile is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill write and window read on one macro in one cycle
     - the read is served and the buffered fill word waits; invisible at the ports except through ``fill_ready``
   * - filter write and drain read on one writeback bank in one cycle
     - the filter writes and the drain slips one cycle; invisible except as drain timing
   * - configuration write while a tile is in flight
     - the write takes effect from a whole tile on; whether that is the tile in flight or the next one is free when the write's gpu_clk side overlaps the tile's first quad
   * - register access and ``gpu_rst_n``
     - an access already acknowledged completes once with its data; a request that reaches the gpu_clk side two or more ``gpu_clk`` cycles after ``gpu_rst_n`` is asserted is served after the reset ends, against reset values; one that reaches it within those two cycles may be served before the reset (a read returns the old value, a write is then undone by the reset)
   * - a sequence error in the cycle of a write that clears it
     - the bit stays set
   * - a tile taken with history invalid in the cycle of a write that clears ``STATUS.history_invalid_seen``
     - the bit stays set
   * - register access and ``reg_rst_n``
     - ``reg_ack`` falls at once; a write in flight is applied whole or not at all (free); the master starts again after the reset
   * - a shaded return before its quad is drained
     - held in an 8-entry buffer; ``shade_ready`` falls while 8 returns are held or on their way to it

Resets
------

While ``gpu_rst_n`` is asserted, ``quad_ready``, ``fill_ready``,
``shade_ready``, ``result_valid`` and ``drain_valid`` are 0 from the moment of
assertion, so no streaming transfer takes place. The reset empties the pipeline,
the history window's ring state, the writeback ring and the return buffer, and
returns the configuration registers and counters to their reset values. Memory
contents are not cleared but are never read before being written again.

Because fill beats carry no position and returns no tag, every streaming
neighbour must restart with TRU after ``gpu_rst_n``:

* the pre-pass restarts at the first tile of a tile column, which TRU counts as
  tile 0 of a column;
* the fill source restarts with that column's first band;
* the return path drops every return for results sampled before the reset;
* the drain receiver drops its partial tile and resumes with the first tile
  after the restart, which is the pre-pass's restart tile;
* software writes the configuration again, and the pre-pass sends its first
  quad only after those writes are acknowledged (a tile taken earlier uses the
  reset values).

``reg_rst_n`` alone resets the register port's handshake on both clocks and
nothing else. The configuration registers keep their values and streaming
traffic goes on.

After either reset ends, a port may be used in the first cycle, and the unit
takes the transfer when its ready rises.

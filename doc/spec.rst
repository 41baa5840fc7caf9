TRU specification
=================

TRU, the temporal reprojection reuse unit, sits between the pre-pass and the
shader dispatcher of one shader cluster. For every quad of the current frame it
follows each pixel's motion vector back into last frame's history, filters a
2 x 2 history footprint, and decides per pixel whether that history color can
be reused. The dispatcher gets a reshade mask and a coarse shading rate for
every 8 x 8 block, so shading work goes only where reuse fails. TRU also writes
the new frame's history back out, merging the reused colors with the shaded
colors that come back from the shaders.

The block is flat, on ASAP7, and runs at 1.35 GHz (740.7 ps) at the SS corner
(0.63 V, 100 C) with the end-of-life grade applied, with hold checked at FF too.
It takes one quad per cycle with ``LANES = 4`` and gives every result exactly
15 cycles after its quad. What the neighbours see is in doc/interface.rst,
which this document does not repeat. Sizes and bit orders given there are used
here without comment.

Pipeline
--------

Every quad goes down one pipeline with no stall, so the latency is the same
for every quad. Flow control happens only at admission: a quad is taken when
its history rows and its writeback position are ready, and after that nothing
can stop it.

=====  =====================  ==============================  ==============
stage  unit                   work                            register
=====  =====================  ==============================  ==============
1      ``reproject``          input register                  quad
2      ``reproject``          position plus motion, origin    samples, origin, strips
3      ``reproject``          tap checks, bank addresses      footprint, addresses
4      ``history_window``     transport to the channels       request
5      ``history_window``     per-macro address and enables   macro inputs
6      macro                  read                            macro output
7      ``history_window``     read capture                    16 words
8      ``history_window``     strip select                    4 words
9      ``tap_crossbar``       transport east                  4 words
10     ``tap_crossbar``       pick each pixel's four taps     taps
11     ``bilinear_filter``    horizontal blend                two rows
12     ``bilinear_filter``    vertical blend                  filtered record
13     ``reuse_test``         depth and color tests, clamp    test flags
14     ``reuse_test``         age, reason                     pixel result
15     ``rate_select``        mask, 8 x 8 count, rate         result register
=====  =====================  ==============================  ==============

With ``LANES = 2`` the lane stages (10 to 14) take pixels 0 and 1 in a quad's
first cycle and pixels 2 and 3 in its second, so ``quad_ready`` is low every
other cycle and a tile takes 256 cycles. The transport register holds the quad
for both cycles, and the crossbar picks the taps of one pair at a time. The
first pair's lane results wait one cycle in an assembly register for the
second pair, and the rate select and the writeback then get the whole quad, so
the result register is loaded 15 edges after the quad is taken and the latency
is 16 cycles for every quad at ``LANES = 2``. ``LANES = 3`` does not divide the
quad and is refused at elaboration, as is any value other than 2 and 4.
Sign-off is at ``LANES = 4``.

Stage 1's register is loaded at the edge that takes the quad, so the result
register is loaded 14 edges later and the dispatcher samples it at the 15th. Stage 14 also
writes the quad's words into the writeback memories.

Every stage register is clock gated by the stage's valid bit. The quad's own
fields that later stages need (depths, bounds, indexes) travel with it. The
tile's configuration does not. The front end keeps two copies, loads copy
``G mod 2`` when tile ``G``'s first quad is taken, and each quad carries that one
bit. A tile has 128 quads and the pipeline 15 stages, so at most two tiles are
in flight and a copy is never reloaded under a quad that still needs it.
From release 1.4.1 the history-invalid bit (``quad_data[292]``) is part of the
tile's configuration. It is taken from the tile's first quad and applies to all
128 quads of the tile, whatever the bit is on the others.
The lanes and the rate select sit at the east side and read a register copy of
both banks, loaded every cycle near them. A bank is first used by its tile's
first quad at stage 13, long after the bank was loaded, so the copy is always
in time. An assertion in ``tru`` checks this at the tests of every quad.

Reprojection and footprint
--------------------------

Positions are in sixteenths of a pixel. Pixel ``k`` at window pixel
``(x_w, y_t)`` (``y_t`` from the tile's top row) has the sample point
``sx = 16 x_w + mvx_k`` and ``sy = 16 y_t + mvy_k``. Its four taps are the
pixels ``tx0 = floor(sx / 16)`` and ``tx0 + 1`` by ``ty0 = floor(sy / 16)`` and
``ty0 + 1``, with blend weights ``fx = sx mod 16`` and ``fy = sy mod 16``.

The quad's footprint is 2 x 2 quads of the window. Its origin quad comes from
pixel 0: ``Ox = floor(tx0 / 2)`` clamped to 0 to 30, and ``Oy = floor(ty0 / 2)``
clamped to ``qy - 8`` to ``qy + 7``, where ``qy`` is the quad's tile quad row.
The clamp keeps the footprint inside the window and inside the 16 pixels of
vertical reach, so the window check and the footprint check become one test.
A pixel has history geometry when all four of its taps lie in the footprint,
``2 Ox <= tx0``, ``tx0 + 1 <= 2 Ox + 3``, and the same in y.

A pixel whose footprint check fails gets reason 1 and is never replayed. For
example, a pixel in tile row 14 with vertical motion -28 samples row -14. That
is inside the 16 pixel reach of row 14 only if the quad's origin allows it:
with ``qy = 7`` the origin may go up to quad row -1 (pixel row -2), so the taps
at -14 fail. This is the exact rule that admission and release below are built
on.

A pixel also gets reason 1 when one of its tap rows lies in a virtual band
(above the column's first tile or below its last, see `Tile columns`_), when
one of its four tap records has age 255, when ``CONTROL.enable`` is 0, or (from
release 1.4.1) when its tile was taken with history invalid.

History window
--------------

The window is 64 x 64 pixels, 32 x 32 quads, held in 16 fakeram7_64x256 macros
behind ``sram_64x256``. They form four strips by four quad-parity banks. A
strip holds one band of the ring, eight ring quad rows (16 pixel rows) across
the whole window. Quad ``(X, r)`` lies in bank ``(X mod 2, r mod 2)`` of strip
``r / 8``, at address ``16 ((r mod 8) / 2) + X / 2``, where ``r`` is the quad's
ring row (below). A word is one quad (four records). For example, quad
``(13, 11)`` lies in bank ``(1, 1)`` of strip 1, at address 22.

The requirements describe the window as four column strips by four quad-parity
banks. We keep that array of macros, the quad-parity banks, one quad to a
word, the macro names and the floorplan, but a strip holds a band of rows
instead of a column of 16 pixels. The reason is the fill. It writes every row
across the whole window, so with column strips it shares a macro with any read,
and a field whose reads keep one column's macros busy holds back part of every
row that the fill brings. With bands, the rows that an always-valid fill writes
while a tile is read lie in a strip that the tile does not read (see Fill
sequencer below).

Vertically the window is a ring of 32 quad rows. We number quad rows globally
from reset: tile ``G`` (counted from reset over all columns) owns global quad
rows ``8 G`` to ``8 G + 7``, and global row ``R`` lives in ring row
``R mod 32``. A quad at tile quad row ``qy`` of tile ``G`` reads global rows
from ``8 G + qy - 8`` to ``8 G + qy + 8``.

The 2 x 2 footprint needs one word from each bank, so every quad reads four
macros. The two even banks read one footprint row and the two odd banks the
other, each from the strip of its row's band, so a quad reads one strip, or
two neighbouring ones when its rows lie on either side of a band boundary.
When a quad has the origin column of the quad before it, in the same tile, and
the same row in one row parity, it repeats that half of the read: the front
end marks it at stage 2, and the window leaves those two macros idle and keeps
the words captured for the quad before. The footprint's rows stay written and
unreleased between the two quads, because both belong to one tile. A half
whose row lies in a virtual band (see `Tile columns`_) is marked in the same
way and not read, because every tap on that row gives reason 1 and its words
are never used. A repeated or virtual half takes no macro cycle, so it leaves
that row parity's strip to the fill. Each bank captures the
outputs of its own four macros, and its strip select picks the strip that was
read, so only four words leave the window. They leave in bank order. Footprint
quad ``(i, j)`` of origin ``(Ox, Oy)`` lies in bank ``((Ox + i) mod 2,
(Oy + j) mod 2)``, and the quad carries the origin's parity, from which the
crossbar puts the 16 records back in footprint order as it picks the taps.

Fill order and the ring. Fill beat ``m`` since reset (counting only beats
taken) belongs to global row ``m / 16`` and pair ``j = m mod 16``, so it goes
to strip ``(R mod 32) / 8`` at address ``16 ((R mod 8) / 2) + j`` in the two
banks of row parity ``R mod 2``. ``rows_written`` counts the global rows whose 16 beats
have all been written into the macros.

Release. ``rows_released`` counts the global rows that no admitted or later
quad can still read. When the last quad of block row ``h`` (0 or 1) of tile
``G`` has done its window read, ``rows_released`` becomes
``8 G + 4 (h + 1) - 8``. A fill beat of global row ``R`` is taken only when
``R < rows_released + 32``.

Admission. The first quad of each tile quad row waits, with ``quad_ready`` low,
until ``rows_written >= need``, where ``need = 8 G + qy + 9``, or
``need = 8 G + 8`` when tile ``G`` is the last of its column. Since quads come
block by block, quad row ``qy`` of a tile is first met at quad ``16 b + 4 i``
for ``b = 0`` or 4; a later quad of that row needs nothing more.

After a gpu reset ``rows_released`` starts at -8, as if a tile -1 had just
finished, so the fill may run 24 rows ahead before the first quad. The release
formula never gives less than that, so the count never goes back (a count that
starts at 0 would be set to -4 after tile 0's first block row). Both counts may
reach the other end any number of cycles late, which costs only throughput, but
the need and the release value are exact: one row tighter either way lets a
read find a stale or unwritten row (see runs/model.rst). The first
quad of a column of more than one tile, the first after a reset among them,
also waits for ``rows_written >= 8 G + 16``, the column's first two bands. That
gives an always-valid fill the lead of two bands that the Fill sequencer part
below builds on. When the first column after a reset has one tile, its first
quad waits for ``rows_written >= 8`` instead and then 48 cycles more. A column
of one tile needs only its own band, so the 48-cycle hold gives the fill a lead
without asking the source for a second band before the first quad. Columns of
one tile keep that lead of one band and 48 beats, so the first quad of a taller
column after them waits once for the fill to finish the column's second band,
about 80 cycles.

``COLUMN_TILES`` is sampled at a column's first quad, and that quad also waits
one cycle when the register changes just then, so the height used for admission
is the height sampled.

These two rules mean that every window read finds its word written for the
current pass and not yet overwritten. An assertion in ``reproject`` checks it
on every read in simulation.

In steady state tile ``G`` needs ``rows_written >= 8 G + 12`` in its first
block row and ``8 G + 16`` from block 4 on, while release lets the fill write up to
``8 G + 23`` at the tile's start and ``8 G + 27`` from block 4. At one beat a
cycle the fill writes 8 rows a tile, so it stays at least 4 rows (64 beats)
ahead and ``quad_ready`` stays high.

Fill sequencer. Each macro has one port, so a buffered beat is written only in
a cycle when neither of its two macros is read. A beat taken at the port is
held in a port register for one cycle, which is the only load on the fill pins,
and then moves into the lowest-numbered free entry of a 16-beat buffer.
``fill_ready`` is registered and counts the beat in the port register, so it is
raised only when an entry will be free for every beat that may still arrive.
Each cycle the sequencer writes at most one beat of each row parity, chosen as
the lowest-numbered buffer entry whose strip is not being read in that cycle.
The choice is made from the strips that the front end's stage 2 register says
the read will use, three edges before the read loads the macro inputs. The
choice is registered as a one-hot entry select at the first edge, the selected
beat of each row parity is loaded into a write transport register beside the
buffer at the second, and the bank write-data registers in the channels take it
at the third, together with the read's macro inputs. The request transport
register of stage 4 keeps the read in step with this. Each bank has one shared
write-data register of 256 bits that feeds its four macros. An entry is free
again once its write is chosen, and a beat counts as written at the edge that
loads it into the macro inputs. An assertion in ``history_window`` checks that
no macro is read and written in one cycle.
A counter of written beats is kept for each row mod 8. ``rows_written``
advances by one row in each cycle in which the counter of row
``rows_written`` mod 8 has reached 16, and that counter is cleared as it
advances. A beat is taken only when its row is less than 8 rows past
``rows_written``.

A beat held back by a read is caught up only while ``quad_ready`` is low,
because at full rate the fill brings exactly one beat per quad. The bands keep
the fill's rows away from the reads. Tile ``G`` reads global rows ``8 G - 8``
to ``8 G + 15``, that is bands ``G - 1`` to ``G + 1``, and a virtual band among
them is not read. The first quad of a column of more than one tile waits until
the column's first two bands are written, and the fill writes one band a tile,
so an always-valid fill stays two bands ahead and writes band ``G + 2`` while
tile ``G`` is read. That band is the one strip that the tile leaves alone, so
no read holds its beats back. The fill meets a read only when it is more than
two bands ahead, in band ``G + 3``, which shares strip ``(G - 1) mod 4`` with
the tile's upper rows, and no quad needs those rows before tile ``G + 2``. In
columns of one tile every read lies in band ``G`` and the fill writes bands
``G + 1`` and ``G + 2``. So with the fill always valid the stream keeps one
quad a cycle for every motion field. A column change costs no cycle, except
the single wait of a taller column after columns of one tile (see Admission).
The bench's ``fill_rate`` run checks it on fields chosen to keep one macro of each
bank busy. The 8-row bound on ``rows_written`` lets the fill go on while beats
of band ``G + 3`` wait.

Tile columns
------------

``COLUMN_TILES`` (T) is sampled at a column's first quad. The unit counts tiles
within the column and treats tile ``T - 1`` as the last. The band above the
first tile and the band below the last are virtual. They are never fetched,
their ring rows hold other data, and any tap on them gives reason 1. Because the
last tile needs no band below it, the next column's first two bands arrive
during the column's last two tiles, into the two ring bands that the virtual
band and the finished bands leave free. In global numbering nothing changes at a
column change, so it costs no cycle while the height stays the same.

A column of one tile needs only its own band before its quads are taken.

Filter
------

Each lane takes one pixel. ``tap_crossbar`` picks each pixel's four records out
of the footprint's 16. ``bilinear_filter`` blends red, green, blue and depth as
unsigned integers, with exact rounding:

::

   h0 = (c00 (16 - fx) + c10 fx + 8) >> 4
   h1 = (c01 (16 - fx) + c11 fx + 8) >> 4
   v  = (h0 (16 - fy) + h1 fy + 8) >> 4

where ``c00`` is the tap at ``(tx0, ty0)``, ``c10`` at ``(tx0 + 1, ty0)`` and so
on. The color fields are float codes, and positive float codes order like their
values, so blending the codes is a monotone approximation of blending the
colors. We accept its error, which is within one mantissa step inside an octave.

The history age of a pixel is the largest of its four tap ages.

Depth and color-bound tests
---------------------------

``reuse_test`` checks a pixel with history geometry in this order, and the
first failing test gives the reason:

1. depth: ``|v_depth - current depth| > DEPTH_TOLERANCE`` gives reason 2;
2. color: for any channel, ``v < min - COLOR_TOLERANCE`` or
   ``v > max + COLOR_TOLERANCE`` gives reason 3, with the bounds widened in
   unbounded integers;
3. age: a history age of ``MAX_AGE`` or more gives reason 3.

A pixel that has reason 1 is not tested further.

A reused pixel's color is each channel clamped, ``min(max(v, lo), hi)`` with
``lo`` and ``hi`` the bounds, and its new age is the history age plus 1. Since
``MAX_AGE`` is at most 254, new ages stay within 1 to 254. A reshaded pixel gets
age 0. Both keep the quad stream's current depth as their new depth.

Mask and rate select
--------------------

``rate_select`` forms the reshade mask from the four reasons, counts reshaded
pixels over each 8 x 8 block (16 quads), and on the block's last quad turns the
count into the rate code given in doc/interface.rst. It also counts tiles and
reshaded pixels for the status registers.

Writeback
---------

Four fakeram_256x128 macros behind ``sram_256x128`` hold four tile slots: D0
and D1 hold the depth/age word of even and odd positions, C0 and C1 the color
word. Positions form one ring of 512: quad ``q`` (counted from reset) takes
position ``p = q mod 512``, bank ``p mod 2``, address ``p / 2``. A depth/age word
has pixel ``k`` at ``[32k+31:32k]`` as age in the top 8 bits and depth in the
low 24. A color word has pixel ``k``'s color at the same place.

Stage 14 writes the depth/age word of every quad, and its color word when any
pixel was reused. The drain reads positions in order, one a cycle at most, each
only after its filter write. It reads both words of a position, and where a
depth/age word has a pixel of age 0, waits for the next shaded return and takes
that pixel's color from it. Returns are never written into the memories. The
drain passes the merged quad through a 4-entry output queue to the drain port.

Returns enter at the west edge and the drain sits at the east edge, so a return
passes an input register at the port and one transport register before it is
written into an 8-entry return buffer beside the macros. ``shade_ready`` is made
in the west from a credit counter that starts at 8, falls with each return taken
and rises when a buffer entry is freed, which is carried back west through two
registers. The credit round trip is 6 cycles, so 8 entries keep one return a
cycle flowing.

When the filter and the drain want the same bank in one cycle, the filter
writes and the drain slips one cycle. After a slip the two alternate banks
while the filter writes every cycle. A gap in the quad stream can make them
meet again, and the drain always catches up. The drain is a read, a one-entry
merge register and the output queue, and it may read in the cycle in which the
merge register empties, or it would run at half rate. Neither ``shade_data``
nor ``drain_ready`` bypasses a register on its way in.

Admission. Quad ``q`` is taken only when position ``q mod 512`` has already been
read by the drain, so ``q < drain_reads + 512``. No credit is taken for reads
that have not happened, because a stall on ``drain_ready`` or a late return can
stop the drain at any time while an admitted quad cannot stop. The count
crosses the die from the writeback to the front end through a relay register
and is registered again there. A late count only delays admission.

Return-latency bound. At full rate quad ``q`` is taken at cycle ``q``, its result
is sampled at ``q + 15``, and quad ``q + 512`` needs position ``q`` read by cycle
``q + 511``. The drain reads at most 8 positions ahead of its merge point (the
read stage, the merge register and the output queue), a read reaches
``quad_ready`` through three registers and a return reaches the buffer through
two, so the return of quad ``q`` must arrive by about
``q + 511 + 8 - 15 - 3 - 2``. With half of the quads reshaded the testbench
runs at full rate with returns up to 493 cycles. We state the bound
as 480 cycles, which leaves margin for bank slips.

Register port
-------------

``register_port`` runs the four-phase handshake on ``reg_clk``. The request
(``reg_req`` registered) crosses into ``gpu_clk`` through a two-flop
synchronizer, and the address, write flag and write data are held stable by the
handshake, so they are sampled in ``gpu_clk`` only after the synchronized
request rises (a qualified crossing). The gpu_clk side performs the access on
``config_registers`` once, holds the read data in a register and raises its
acknowledge, which crosses back through a two-flop synchronizer. ``reg_clk``
then captures the held read data and raises ``reg_ack``. Both directions return
to zero the same way.

The gpu_clk half of the handshake (request synchronizer, acknowledge, read-data
hold) is reset from ``reg_rst_n`` through its own reset synchronizer on
``gpu_clk``. ``gpu_rst_n`` does not reset it and only holds off new accesses.
The hold-off uses a copy of the gpu reset whose assertion is also synchronized
to ``gpu_clk``, and the configuration registers reset from the same copy, so
the acknowledge and the 32 read-data flops never see an asynchronous edge. A
gpu reset alone therefore completes an access that was already acknowledged, and
serves a pending one after the reset.

Resets
------

Each reset input goes to a ``reset_synchronizer`` in its own domain: asynchronous
assertion, release after two clock edges. Every other register resets
synchronously, because ASAP7's scan flops have no asynchronous reset. On
gpu_clk each unit takes its reset from its own registered copy of the
synchronizer output, one edge later, so that each unit's reset tree starts
beside it instead of one net reaching 28,000 registers in a cycle.

Every ready and valid output of the stream ports is ANDed with the output of a
second synchronizer, one for the west ports and one for the east ports. It
clears straight from the reset port, falls at once on assertion, so no port
completes a transfer during a reset, and rises two edges after the first
synchronizer releases, one edge after the units leave reset. It drives only those five gates, so the port paths
are not behind the reset tree. ``reg_ack`` is ANDed with the reg_clk
synchronizer's output.

==================  =========================================================
reset               effect
==================  =========================================================
``gpu_rst_n``       pipeline, window ring state, fill buffer, writeback ring,
                    return buffer, configuration registers and counters; the
                    register handshake holds off new accesses
``reg_rst_n``       register handshake on both clocks only
both                everything
==================  =========================================================

Minimum lengths. ``gpu_rst_n`` must be low for 4 ``gpu_clk`` cycles: two edges
fill the assertion copy's synchronizer and two more clear every synchronous
register behind it. ``reg_rst_n`` must be low for 4 ``reg_clk`` cycles, which
is also more than 4 ``gpu_clk`` cycles for the gpu_clk half of the handshake.

Scan and clock gates
--------------------

Every flop but the reset synchronizers' is a mux-D scan flop in a chain of at
most 500 flops that never mixes
clock domains and never ends on a synchronizer's first stage. The chain count
``SCAN_CHAINS`` is fixed in the RTL at 60. The longest chain of run 31 (release
1.7) holds 484 flops, against the limit of 500. Chains are stitched by placement
after the first global placement, and shared out again by clock leaf after the
tree is built, so that few links join two leaves. The first and last flop of
each chain are port registers (``scan_in`` and ``scan_out``), so each chain
starts and ends on a flop of an ungated leaf near the mean clock arrival, within
the port registers' skew budget. ``scan_en`` is held by case
analysis in both sign-off modes, so only the slew and load limits bind it. It
gets a placed tree right after the chains are stitched (``flow/enable_tree.tcl``):
leaf buffers of up to 48 scan enables within 70 um, up to eight buffers a level
above, each sized until its pins see 70 ps on estimated wires, and kept from later
repair. ``test_mode`` is buffered by the slew and load repair, and again on the
extracted wires after routing, because the timer gives a net held by case
analysis no transition.
``test_mode`` bypasses the reset synchronizers (the reset ports then drive the
resets directly) and opens every clock gate through its test enable. The
synchronizers' own flops have an asynchronous clear, for which the kit has no
scan flop, so they stay out of the chains.

Clock gates sit behind ``clock_gate`` (an ICG cell) on pipeline stage enables,
the fill port register, the fill buffer entries, the write transport registers,
the bank write-data registers and the clock of every macro. Synchronizers sit
behind ``synchronizer`` and ``reset_synchronizer``.

A gate is clocked near the root of the tree, while its enable comes from
registers at the leaves or from a port, so its own setup time (57 to 67 ps at
SS for the RTL's RVT ``ICGx1``) takes a large share of what the enable path is
left. The routed ECO therefore gives every gate with less than 10 ps of setup
at its enable the SLVT cell of the same size and footprint, about 20 ps
faster. On run 22 that is the front end's counter gate, whose enable comes
from ``quad_valid``, and the gate of configuration bank 1.

Each SRAM wrapper gates its macro's clock with the macro's chip enable (a
register in the window and in the writeback), because the macro's Liberty
charges its clock pin on every edge even while the chip enable is low, and the
window reads only four of its 16 macros a cycle. A macro with its chip enable
low does nothing and holds its read data, so the gate changes no function.

Grade and clocks
----------------

The grade setup script tightens the kit and is sourced by every mode's
constraints: cell delays late x 1.113 (1.05 x 1.06) and early x 0.912 (0.95 x
0.96) at SS and FF, 5% on nets, 10% with the aging on top (x 1.166 late, x 0.864
early) on the typical-only macros, 100 ps maximum
transition on data and 50 ps on clock nets, and clock nets above the last
buffer level on M6 and M7 only. ``gpu_clk`` and ``reg_clk`` are asynchronous,
and the only paths between them are the register port's synchronized request
and acknowledge and its held data, each bounded by a maximum delay.

Setup uncertainty is 22 ps and hold uncertainty 8 ps. In shift mode both clocks
run at 100 MHz and every port has 4 ns.

The macro inputs need 50 ps of hold at every corner. The macros' clock pins are
clocked earlier than their launch registers (the address, enable and write-data
registers of stages 5 and 14). The layout takes each macro's clock gate off the
tree before it is built, places it at the macro's clock pin with a buffer to the
pin, and hangs each bank's gates, through a group buffer, on the deepest clock
net that arrives at least 105 ps before the earliest of their launch registers
at FF. Feeder, group buffer, gate and pin buffer take about 65 ps, so the macro
is clocked about 40 ps ahead of its launch registers. The early edge is charged
to the short register-to-macro setup path, and to the chip enable's path into
the gate. On run 5 this took FF hold on the 4,776 macro inputs from -40.7 ps to
+12.6 ps before routing, and the read data's hold into the capture registers is
checked like any other path.

Clock tree
----------

``gpu_clk`` enters near the middle of the south edge, and the tree builder
builds one balanced tree from that pin over every register and clock gate, its
leaves aimed at 40 ps of slew and its skew bound at 30 ps, the port registers'
budget (``flow/clock_tree.tcl``). Its wires are estimated on M5, and it is built
of SLVT buffers from BUFx4f to BUFx16f. Left to choose its cells, the builder
took RVT buffers for some netlists and the tree came out 516 to 533 ps deep
instead of about 320 ps (run record Area and power recovery). Before global
routing every net of the tree that drives another tree cell, the nets into
clock gates included, is held to M6 and M7 by name (``flow/route_prepare.tcl``).
The macros hang on their own feeders, as above, and a feeder wire longer than
60 um gets a relay buffer halfway. ``reg_clk`` has a tree of two or three
levels over the 78 registers of the register port.

The plan called for a placed trunk on M6 and M7 from the root into each channel
and the east region. It missed in three attempts (383 ps of skew against 256 ps,
and hold at -168.5 ps after repair), because the builder balances each net that
it is given on its own. The trunk was a means to two requirements, every clock
net above the leaves on M6 and M7 and 50 ps of slew at every tree pin at aged
SS, and the builder's tree, finished on the routed layout as below, meets both.
It therefore replaces the placed trunk.

The insertion delay, 295 to 319 ps at SS by the builder's own figure on run 20
(321 to 340 ps on run 18 with the builder's own choice of cells), is set by
the clock gates whose registers spread over most of the die. The 16 fill-entry
gates clock 520 registers each over about 220 x 194 um, the crossbar's carry
gate 1,486 and the window's footprint stage gate 1,248. Each of these gates is
reached after about four levels and drives a tree of its own across the die,
and every other branch is delayed to match. A gate's clock therefore arrives
200 to 240 ps before its registers, and every path into a gate's enable pays
that difference. Those paths are the worst after the tree, so a tree that
spends more levels on slew costs setup there first (run record Clock tree slew
and latency). With the grade's derates the timer puts the registers about
96 ps apart, which is what the hold buffers pay for.

The builder sizes the tree on estimated M5 wires, and the routed upper nets on
M6 and M7 carry more, so on run 14 29 tree pins ended over the 50 ps limit at
SS. The tree is therefore finished on the routed layout, in each round of the
ECO (``flow/eco.tcl``). The ECO times on the same extraction as sign-off, with
the kit's resistance on every via, which the layout tool's own extraction
leaves out. The driver of every tree net with a pin over 47 ps at SS is made
one size stronger until the net is under, and a long upper wire whose far
loads see 10 ps more slew than its driver gets a buffer halfway, routed on M6
and M7 with the tree's rule. The 3 ps under the limit cover the nets routed
again. Because a faster branch moves the mean register arrival, the
constraints are read again after each change, so that the port budgets follow
the tree as it stands, and hold repair in the ECO keeps 10 ps of setup. On run
20 this made 62 tree cells stronger and added 10 buffers, and the worst tree
pin is 47.3 ps at SS (run records Clock tree slew and latency, Hold margin at
FF, and Area and power recovery). A round also follows while a data pin is over
the slew limit.

RTL freeze
----------

The RTL was frozen at commit 1905396. The outline was fixed there from the
synthesis of that RTL at ``LANES = 4``: 14,257 um2 of standard cells and
30,516 um2 of macros fill a core of 334.53 x 223.02 um (1.50 to 1) to 60.0%,
and the die of 336.69 x 225.18 um adds 1.08 um on each side for the pins.
Later RTL changes need a reason from a report, a review or a failing test.

Copies of three wide select registers, one for each slice of the data they
drive, were tried after the freeze (run record Register copies for wide
selects). They shortened the buffer trees behind the selects, but together with
the final power grid the tree builder put 480 to 570 ps of insertion delay on
``gpu_clk`` in three runs, against 320 to 340 ps without them. The cause was
the builder's choice of RVT buffers for that netlist. With the buffer list
given, the copies gave the normal tree, but no fewer cells and no better slack
than the frozen selects, so they stay out of the RTL (run record Area and power
recovery).

The clock gate in each SRAM wrapper was added after the freeze (section Scan
and clock gates), for the macros' clock power, which the run record Area and
power recovery measured.

Floorplan
---------

The floorplan follows the data from west to east. The west band holds the port
registers of the quad stream, the fill and the returns, the front end and the
fill buffer. The window's 16 macros stand in four columns of four, as two
facing pairs with a channel between the columns of each pair (channel A holds
banks 00 and 10, channel B banks 01 and 11). Each bank's four macros form a
2 x 2 group around its channel, so a bank's capture registers and strip select
sit in the channel beside its macros and only the four selected words go east.
The two inner columns stand back to back. East of the window are the
crossbar, the lanes, the tests and rate select, then the four writeback macros
in two columns at the east edge with their pins facing west, and the result and
drain registers at the east pins. The register port, clocks, resets and test
ports are on the south edge, with ``gpu_clk`` near the middle.

The macros block M1 to M4. M5 and M7 run north to south, so M6 is the only
layer on which a bus crosses a macro from west to east.

The sizes follow from the cells of each side and the macros. The macro placer
(``flow/macros.tcl``) gives the west band and the east region the width that
the macros leave, in proportion to their cells' area, and places every macro
on the M4 track grid so that its pins have access points.

===========================  ==================  ============================
area                         x (um)              height
===========================  ==================  ============================
west band                    1.08 to 39.80       full core, port registers in
                                                 its west 10 um
window column 1 (mirrored)   39.80 to 73.05      four 33.25 x 46.80 macros
channel A                    73.05 to 98.06      full core
window columns 2 and 3       98.06 to 164.56     back to back
channel B                    164.56 to 189.54    full core
window column 4              189.54 to 222.79    four macros
east region                  222.79 to 270.81    crossbar, lanes, tests
writeback columns            270.81 to 287.53,   two 16.72 x 84.00 macros
                             303.75 to 320.47    each, 16.22 um apart
east band                    320.47 to 335.61    result and drain registers
===========================  ==================  ============================

The macros of a column stand 0.96 um apart, so that a wire into a pin at the
top of one macro does not run into the obstruction of the macro above.
Columns 3 and 4, around channel B, stand flush with the north edge of the
core, which leaves a 32.9 um band south of them (y 1.08 to 33.98) for the
crossbar's inputs, the register port and the clock root. Columns 1 and 2,
around channel A, stand 4.8 um lower (y 29.18 to 219.26), so that the buses
from the west band to the north end of channel B cross the top of bank 0 on
M2 and M4 as well as on M6; the rows above them are kept from the placer
(runs/congestion.rst). A channel of 25 um holds a bank's
capture registers, strip selects and write data for the four macros around
it. The
writeback channel of 16.22 um and the east band of 15.14 um are the shortest
row that takes a tap cell (14.04 um) plus the rows' halo of 1.08 um on each
macro side.

Power grid
----------

Every row has its VDD and VSS rails on M1 and M2. Straps on M5 run north to
south over the cells and over the macros, where they also join the macros' M4
supply pins. Above them, M8 straps running west to east and M9 straps running
north to south form the mesh that spreads the current from the bumps. M6 and M7
carry no straps, because the clock trunks and the west-to-east buses need them,
and hold only the via stacks from M5 up to M8. The grid is drawn in the
floorplan step by ``flow/pdn.tcl``.

=====  ===========  =========  =============  ================================
layer  direction    width um   pitch um       VSS against VDD
=====  ===========  =========  =============  ================================
M1/M2  west-east    0.018      0.54           rows alternate
M5     north-south  0.12       10.8           5.4 um east
M8     west-east    1.2        4.8            2.4 um south
M9     north-south  1.6        12.0           6.0 um west
=====  ===========  =========  =============  ================================

The pitch is that of one rail. The VSS and VDD straps on M5 stand half a pitch
apart, so that the via stacks of both rails do not stand in one column: each
stack takes M6 and M4 tracks from the wires that cross it west to east, and
with both rails' stacks side by side the global route ran over on those
columns (runs/congestion.rst). Where an M5 strap crosses an M8 strap of its
own rail, a stack of V5, V6 and V7 joins them, each with 8 cuts in one column
at a 78 nm pitch. M8 meets M9 through arrays of V8 at a 114 nm pitch, 10 by
14 cuts at each crossing.

The stack is sized by the deck's rules for M6 and M7. M6 is a horizontal
layer whose width, the height of a shape, may not exceed 0.64 um. V6 and V7
cuts are 32 nm and need 45 nm between them, which sets the 78 nm pitch, and a
V7 needs 11 nm of M7 on two opposite sides. With 8 rows the cuts span
8 x 78 - 46 = 578 nm, and with 11 nm of metal at each end the landings on M6
and M7 are 600 nm tall. Nine rows would give 678 nm. Because V5, V6 and V7
have the same rows about one centre, the M7 landing of V6 reaches 11 nm past
the last V7 cut at both ends. The stack is therefore cut to 8 rows whatever
the width of the M8 strap above it. When a stack fills the whole crossing
under a wide strap, its M6 landing takes the strap's height, and V7, which
needs no M7 beyond its ends, gets one row more than V6, so its end cuts stand
past the M7 landing.

M8 carries no signals, so its straps are as wide as spacing allows. VDD and
VSS alternate every 2.4 um, and a strap of 1 um or more needs 1.0 um to its
neighbour along a long run, so a strap could be up to 1.4 um wide. We use
1.2 um, which gives each rail a quarter of M8.

The M8 pitch sets how far the current runs along the thin M5 straps. At the
power of the IR analysis the cells draw about 4.8 uA/um2 (147 mW of cells over
the 44,090 um2 of core outside the macros, at 0.70 V). An M5 strap of one rail
serves a column 10.8 um wide, so it carries 51 uA per um of length, and at
0.463 ohm a square it has 3.9 ohm per um. Midway between two stacks L apart
it drops i r L^2 / 8, which is 0.57 mV at 4.8 um (3.6 mV at 12 um). A stack
has 3.5 ohm in its 24 cuts and carries the current of 4.8 um of strap,
0.25 mA, for 0.86 mV. The grid has 2,884 stacks, 1,730 um of M6 landings in
all. That is about as much as the 1,148 stacks of 1.536 um under the earlier
1.6 um straps at a 12 um pitch (1,763 um), so M6 and M7 lose no more tracks
to the grid than before.

Static IR drop
--------------

The limit is 3% of the supply on each rail, 21.0 mV at the 0.70 V of the
typical corner where the analysis runs. The analysis feeds each rail from a
bump array at a 50 um pitch, the VSS array half a pitch off the VDD one in both
directions. Each bump is a 16 um pad that feeds the rail's M9 straps under it
at points 2 um apart (``signoff/tru.bumps.toml``, written by
``scripts/bump_sources.py`` from the final DEF). With one point for each bump
the drop read 4.8% on VDD (run 12), because a single point takes a whole
bump's current through one strap. The resistances are those of the sign-off
analysis, and each macro draws its estimated power (1.5 mW for a 64x256 and
1.0 mW for a 256x128), so the figures below are estimates.

====  ==================  ===============  ===================================
rail  worst drop          margin           worst pin
====  ==================  ===============  ===================================
VDD   12.5 mV (1.79%)     8.5 mV (1.21%)   ``clkbuf_4_1_0_gpu_clk`` (289.3, 96.9)
VSS   13.1 mV (1.87%)     7.9 mV (1.13%)   ``u_crossbar/tap_records[209]$_DFF_P_``
                                            (173.5, 8.6)
====  ==================  ===============  ===================================

These are the figures of grid attempt 1 at 175 mW (runs/power_grid.rst).
The worst VSS pins lie along the south edge, 40 um from the first row of VSS
bumps, which feeds that edge from the north only.


TRU design review
=================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Each fault below was shown with a
failing case and is fixed in the specification. A second round read the plan
again later (S1 to S6). The last column names what covers each case, and
doc/verification.rst describes the runs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A tile-column change cost 256 fill cycles. The fill port has no spare beat, but the plan fetched a band above and below every column, so a column of 8 tiles took 160 cycles a tile and ``quad_ready`` fell for 256 cycles at each change.
     - high
     - Bands outside a column are virtual, never fetched, and fail every tap on them. The next column's first two bands fill during the last two tiles. Column height comes from ``COLUMN_TILES``, checked against the column bits.
     - bench ``workload`` (three or more columns of 8 tiles, ``tile_cycles`` 128, no ``quad_ready`` low at a change, constant latency); window-ring model with a column change
   * - R2
     - Admitting whole bands left no slack. A static scene reads strip 2 in every cycle of blocks 6 and 7, so that strip's fill words waited until the tile's end, giving 130 to 136 cycles a tile whatever the buffer depth.
     - high
     - Fill progress and release are counted per quad row. A quad row is taken once every row that its footprints can reach is written. Fill is row-major into a 16-beat buffer.
     - bench ``workload`` and ``motion`` (static, (-12, +7) pan, random motion, 10 or more tiles a column); the assertion in ``reproject`` on every window read
   * - R3
     - Freeing a writeback slot only when it has fully drained limits the return latency to about 365 cycles at full rate (400 gives 135.8 cycles a tile).
     - medium
     - The four slots form one ring of 512 positions, and a position is reused once it has drained. The bound is stated for the return path.
     - bench ``returns`` (360, 480 and 720 cycles, 50% reshade)
   * - R4
     - The throughput goal failed at 2 lanes, which the requirements accept.
     - medium
     - The goal is ``tile_cycles x lanes`` at most 512, and the bench prints ``FIGURE lanes``.
     - sign-off at ``LANES = 4``; ``make lanes2`` runs the workload at two lanes (256 cycles a tile)
   * - R5
     - A gpu reset during a register handshake corrupted a read or broke the four-phase order, because the acknowledge could pulse for one ``gpu_clk`` cycle.
     - high
     - The gpu_clk half of the handshake resets from ``reg_rst_n`` through its own synchronizer, and ``gpu_rst_n`` only holds off new accesses.
     - bench ``reset_sweep``
   * - R6
     - Ports completed transfers on the first edge of a gpu reset, because registered readies and valids were still high, and untagged fill beats and returns were then misplaced for good.
     - high
     - Every ready and valid output is gated by the reset synchronizer output, which falls at once. The neighbours restart with the unit.
     - bench ``gpu_reset`` with a checker on every valid-and-ready edge during reset
   * - R7
     - Strips stacked in one column made every column's 256 read and 256 write bits cross every strip boundary, at least 1,060 wires against about 1,140 free tracks in a 25 um channel.
     - high
     - Each bank's four macros sit as a 2 x 2 group around its channel, so select and write data cross one boundary. Only M6 crosses a macro from west to east.
     - global route of the first netlist on the designed floorplan (runs/)
   * - R8
     - Macro inputs need 50 ps of hold at every corner, so an LVT launch at FF was about 27 ps short on each of 4,776 pins, needing 14,000 to 24,000 hold buffers.
     - high
     - One shared write-data register per bank, and a clock skew plan for the macros (corrected in S2).
     - FF hold on macro pins and the hold-buffer count after the clock tree (runs/)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A pixel in tile row 14 with vertical motion -28 passed a window check on the tile's three bands, but release assumed 16 pixels of reach from the quad's own row, so a fill running ahead could overwrite the row before quads 124 to 127 read it.
     - high
     - The footprint origin is clamped to the exact reach of its quad row, so the window check, admission and release use one row range.
     - bench ``motion`` (vertical motion beyond the reach); the assertion in ``reproject``
   * - S2
     - Clocking the macros later than their launch registers raised the hold need at FF from 58 to 108 ps on every macro input.
     - high
     - The macros are clocked earlier than their launch registers, by delay on those registers' leaf nets, paid from the register-to-macro setup path.
     - FF hold on macro pins after the clock tree (runs/)
   * - S3
     - Admitting a quad because its position "will have drained" by the filter write lets a ``drain_ready`` stall or a late return overwrite an undrained quad.
     - high
     - A quad is taken only when its position has already been read by the drain. The return bound is derived from that rule.
     - writeback-ring model, whose variant with the old rule finds the overwrite; bench ``returns`` with ``drain_ready`` stalls
   * - S4
     - The asynchronous fall of the gpu reset reached the register acknowledge and 32 read-data flops, which keep running, within their setup window.
     - medium
     - Accesses are held off by a copy of the gpu reset whose assertion is synchronized to ``gpu_clk``, which also resets the configuration registers.
     - bench ``reset_sweep``; crossing check at sign-off
   * - S5
     - Records had no free code for invalid history, and each obvious choice collided with valid data or hung the drain.
     - medium
     - Age 255 marks invalid records, age 0 a reshaded pixel, and reused ages stay within 1 to 254 (``MAX_AGE`` is clamped).
     - bench ``history`` (``MAX_AGE`` 1 and 254, invalid records)
   * - S6
     - The drain receiver was not required to restart after a gpu reset, so it misplaced every quad of the frame's history after a reset in mid-tile.
     - medium
     - The drain receiver restarts with the unit, drops its partial tile and resumes at the pre-pass's restart tile.
     - bench ``gpu_reset``

Spare cells and the metal-only ECO
----------------------------------

The plan for release 1.4 (spare cells in the base) and release 1.4.1 (the history invalid bit, made in the
metal and via layers only) was read against the requirements, the sign-off command's help on frozen
designs, equivalence and ECOs, and the interface, specification and RTL of release 1.3.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A sign-off run from a patched copy of the project finds no lock beside it, and a bench patch written with the RTL patch breaks the rule that the bench is written apart from the RTL.
     - high
     - ``signoff/tru_eco.toml`` runs from the project's root with its own design description (``eco/design.json``), which names the patched copy's RTL and bench, and includes the locked limits. The base's bench and model stay those of the lock. The bench patch is written from the specification by another author than the RTL patch.
     - ``signoff run signoff/tru_eco.toml --only lock,design,bench`` (CI runs it); the ECO's whole sign-off
   * - E2
     - ``quad_data[292]`` into a register has a minimum input delay of 0 from the mean register arrival, the base's quad inputs needed hold cells, and metal can add none.
     - high
     - Each port band cluster holds four BUFx2 of hold delay beside its two flops. On release 1.4's database, the first trial of the change used two and missed hold at FF by 17.1 ps, and the next used all four and met it (runs/eco.rst).
     - the trial of runs/eco.rst; hold at FF in the ECO's sign-off
   * - E3
     - If the configuration banks took the bit, port register skew would fail, since the banks sit behind gates clocked near the root.
     - high
     - The bit is captured by a spare flop of the west port band, on an ungated leaf near the mean arrival. Every port band cluster has two such flops.
     - the trial of runs/eco.rst; the clocks check of the ECO's sign-off
   * - E4
     - Incremental routing also moves untouched nets and clock trunks, with +1.97 ps of setup and 47.2 of 50 ps of clock slew on release 1.3.2.
     - high
     - Every untouched net is held as special wiring while the touched nets route, and only their wiring is spliced into the DEF. A goal bounds the frozen check's nets rerouted by the number of touched nets.
     - the frozen check's figures and goals in the ECO's sign-off; slack and clock slew there
   * - E5
     - The mutants check draws its own mutants over the whole design, so the few new gates may get none.
     - medium
     - ``[[fault]]`` entries plant faults in the new logic: the bit ignored, the bit taken on a tile's other quads, a clear lost, the old ID byte. Each must fail the patched bench.
     - the faults check of the ECO's sign-off

The base's hold bar at FF is +6 ps, the ECO configuration includes the bump file so that IR drop is computed
from the bumps, and a regression of the global-route overflow is counted against release 1.2's figures.

Rows E1 to E5 concern release 1.4.1's metal-only ECO, which stands at commit 77b5a76. From release 1.5 the
history invalid bit is in the RTL and the layout is made again.

Fill path of release 1.5
------------------------

With an always-valid fill the quad stream stalled whenever reads stayed on one strip (pans beyond the reach,
2x zooms, a different pan on each tile, a first column of one tile after reset). The plan's fix (repeated
reads, the fill 8 rows past ``rows_written``, a 48-cycle hold of the first quad of a one-tile column) was read
against the requirements and the plan by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Origins held on a strip's edge (column 15) with the row stepping by one on alternate quads never repeat a whole footprint, so every read holds strips 1 and 2 and the fill runs at about 160 cycles a tile, though the interface promised full rate for any footprint not inside one strip.
     - medium
     - The repeat is decided for each row parity: the same origin column and the same row for that parity leave that parity's two macros idle. The exception is stated as footprints that keep one strip in use in almost every cycle while the origin column changes on every quad.
     - bench ``fill_rate`` (the strip-edge case at 128 cycles a tile, and the exception's figure)
   * - F2
     - The claim that the remaining case cannot run at full rate with one port per macro was too broad: with origins clamped and rows alternating, one row parity's words repeat.
     - low
     - Covered by the per-parity repeat of F1. The claim now names a changing origin column.
     - as F1
   * - F3
     - The plan gave two definitions of ``rows_written``, and the old one (the oldest buffered row) counts a row whose last beat is still in the write pipeline.
     - low
     - The old sentence is replaced by the counter rule.
     - the assertion in ``reproject`` on every window read
   * - F4
     - The stage table put the footprint origin at stage 3, one edge too late for the fill choice.
     - low
     - The table gives the origin, the strips and the repeat mark at stage 2.
     - document only
   * - F5
     - The interface's ``quad_ready`` sentence hid the 48-cycle hold and the one-cycle wait on a ``COLUMN_TILES`` change.
     - low
     - Both are listed there.
     - bench ``column_start`` and ``fill_rate`` (first quad 48 to 60 cycles after the band)
   * - F6
     - The 8-row bound was said to let one strip's beats wait about 70 cycles, but the 16-entry buffer fills after about 64.
     - low
     - The plan states the buffer as the bound. The pan list of the bench still runs at full rate over 40 tiles.
     - bench ``fill_rate``

Strips that turn with the row pair, release 1.6
-----------------------------------------------

Release 1.7 replaces the turned strips by bands of rows (below), so T1 to T3
describe release 1.6.

With fixed column strips an always-valid fill still stalled the quad stream
when every read stayed on one column of the window: motion beyond the reach
with the origin row changing on every quad (about 162 cycles a tile), and
origins that change on every quad within one column (137 to 157). The plan's
fix turns each strip's column by one with every row pair. It was read against
the requirements and the plan by a reviewer who had no part in it, with a cycle
model built from the plan's rules alone. Read and fill addresses agreed in every
case tried, and the model ran both fields above, random origins anywhere in
range, and 646 pans, zooms, rotations and shears at 128 cycles a tile.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The exception was stated as an origin column that follows the turn, but other fields keep one row parity's strip busy too. With origins alternating between columns 8 and 10 and origin rows 1 and 2, the even footprint row is row 2 on every quad, with different words. With origin column 7 the footprint crosses a column boundary, and one strip of a parity is read by one bank or the other in every cycle. An unchanged word read again with another origin column (7 and 8) is not repeated.
     - medium
     - The exception is stated for each write slot: a beat waits while either bank of its row parity reads its strip, and a field slows the stream when it keeps one parity's strip busy in almost every cycle for longer than the buffer covers. A repeat and a write for each bank alone were not taken: they would remove the last two cases but not the first, which any placement of the window that the review considered allows, and the write choice would double.
     - bench ``fill_rate`` cases A to D, full checks from release 1.7
   * - T2
     - The single figure of about 159 cycles a tile did not follow for the class. A field across a column boundary blocks half the beats, and columns of one or two tiles lose more, because the last tile's need hides no lost fill cycle.
     - low
     - The interface gave the bench's measured range and named the cases.
     - bench ``fill_rate`` cases A to D
   * - T3
     - The direction was not stated: the column must move left as the rows move down to hold one strip. Moved the other way, the strip moves by two and the rate is full.
     - low
     - Stated in the plan.
     - document only

Strips by bands of rows, release 1.7
------------------------------------

With turned strips an always-valid fill still stalled the stream on fields
that kept one macro of each bank busy, at 148 to 216 cycles a tile. In release
1.7 each strip holds one band of eight ring rows, so the band that the fill
writes while a tile is read lies in a strip that the tile never reads, and a
half read whose row is virtual takes no macro cycle. Before layout the change
had an independent review, which ran the bench at both lane counts, a probe bench with twelve origin fields (the reach's extremes,
the virtual rows, random origins and random per-pixel motion) on columns of 1,
2, 3 and 8 tiles, height changes, and gaps in the quad and drain streams, and
an enumeration of all 262,144 inputs of the band, virtual and address decode
against the placement rule.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - After a reset into a column of one tile, a later taller column whose footprints reach down into band G + 1 waited 41 cycles in every tile (about 159 cycles a tile) for as long as the fill stayed valid. Columns of one tile keep the fill only one band and 48 beats ahead, so in the taller column it writes band G + 1 while the tile reads it, and each stall frees only the next row that a quad needs.
     - high
     - The first quad of a column of more than one tile waits for the column's first two bands, as the first quad after a reset already did. That costs nothing when the fill is two bands ahead and one wait of about 80 cycles after columns of one tile. It changes the admission rule and the interface's first-quad rule for such a column.
     - bench ``fill_rate`` case E (161.9 cycles a tile without the wait)
   * - B2
     - The same height change cost one wait of 4 cycles at quad row 3 of the taller column's first tile, on every field.
     - low
     - Removed by the fix of B1.
     - bench ``fill_rate`` case E
   * - B3
     - None found for correctness: no fill write met a read, no result differed from the model, no virtual half was read, and the decode enumeration gave no mismatch.
     - none
     - None.
     - assertion in ``history_window``, the bench's model
   * - B4
     - The band decode at stage 2 feeds ``read_busy`` into the write choice, which was on the worst placed path of earlier runs.
     - low
     - Timed in the layout of run 31: setup at SS is +3.3 ps at worst, on ``quad_valid`` into a configuration bank gate's enable, not on the write choice (runs/release_1_7.rst).
     - sign-off timing
   * - B5
     - The window's header said two cycles ahead where the front end says three edges.
     - minor
     - Both say three edges.
     - document only


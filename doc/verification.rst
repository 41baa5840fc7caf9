TRU verification plan
=====================

The top-level testbench (tb/tru_tb.sv) drives every port of ``tru`` from the
interface document, and compares every result, every drain beat and every
register read with the reference model (model/tru_model.sv). The model is
untimed: it keeps last frame's history as the fill stream delivers it, indexed
by global quad row, and computes each quad's result and drain record from the
specification's arithmetic. Only the ordering and latency rules of the
interface tie it to time.

Each run is chosen by a plusarg, runs in Verilator and in the simulator, and
ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that stops
making progress. All runs together take under 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``+test=workload``
     - sustained traffic over at least three tile columns of 8 tiles with column changes: static scene, camera pan, disocclusion mix, returns at the 480-cycle bound, fill always valid; prints ``FIGURE tile_cycles``, ``FIGURE lanes`` and ``FIGURE latency_cycles``, and gives the activity for power
   * - ``+test=motion``
     - random motion per quad, (-12, +7) pan, footprint and window edges, 10 tiles in a column, random gaps on every source and on ``drain_ready``
   * - ``+test=returns``
     - return latency 360, 480 and 720 cycles with a 50% reshade mix: full rate up to the bound, the slowdown beyond it, no loss and no deadlock
   * - ``+test=columns``
     - column heights 1, 2, 3, 8 and 255, virtual bands, sequence-error detection
   * - ``+test=column_start``
     - admission at column starts: the first quad after a reset waits for the first column's first two bands (for a column of one tile, its band and then at least 48 cycles), later columns follow the per-row rule with the fill held at band ends, and a column-height write at each tile end costs no cycle
   * - ``+test=history +then=reg_reset``
     - invalid records, age limits (``MAX_AGE`` 1 and 254), tolerance edges, ``CONTROL.enable`` 0; then, after a gpu reset, ``reg_rst_n`` alone in each phase of a register access, at its minimum length, and an access in the first cycle after it
   * - ``+test=history_invalid``
     - the history invalid bit on first quads only, on other quads only and on every quad, with ``CONTROL.enable`` at 1 and 0, ``CONTROL`` toggled with a tile's first quad held back 0 to 130 cycles after the request, and ``STATUS`` cleared against sets over the same window
   * - ``+test=registers``
     - reset values, every field, clamps, write-1-to-clear, unknown indexes, configuration writes in mid-tile, writes that meet a long gpu reset and are read back
   * - ``+test=gpu_reset``
     - ``gpu_rst_n`` alone in mid-traffic at ten offsets within a period, at its minimum length, with a checker that fails on any valid-and-ready edge during reset; a transfer in the first cycle after the reset
   * - ``+test=reset_sweep``
     - ``gpu_rst_n`` asserted in ``gpu_clk`` steps across two ``reg_clk`` cycles after each read and write request: the four-phase order holds and read data is the model's
   * - ``+test=both_resets``
     - both resets together at minimum length, in mid-traffic
   * - ``+test=fill_rate``
     - every source always valid, each case from its own gpu reset, ``quad_ready`` never low after the first quad and exactly 128 cycles a tile (256 at two lanes): pans beyond the reach, 2x zooms about three tile corners, a different pan on each tile (a list of 34 and random pans up to 12 pixels), first columns of one tile (static, pan, random) with the first quad 48 to 60 cycles after the band's last beat, footprints within one 16-pixel column of the window with the origin column changing on every quad (columns 8 and 10 in turn, or drawn per quad from 8 to 14 and from 24 to 30), origin column 15 across two such columns with the row stepping by one on alternate quads, and pans of -40, +40 and +128 pixels with the origin row 4 quad rows above and below the quad on alternate quads (at +40 also 7 to 8 pixels drawn per quad). Cases A to D take four origin fields, each in columns of 8 tiles and in columns of one tile. A has origin column 8 and row 1 on even quads and column 10 and row 2 on odd ones. B has origins (8, 0) and (10, 0) in turn. In C the origin row is the even row of each row pair and the origin column, 8 or 10 in turn in the first row pair, moves 16 pixels left (modulo the 64-pixel window) for every row pair down. D takes origin columns 23, 15 and 7 with rows 0, 2 and 4 in turn, so every footprint crosses a column boundary. Case E resets into columns of one tile and then runs columns of 1, 1, 1, 8, 8, 1 and 8 tiles, with ``COLUMN_TILES`` written during the column before, origin columns 8 and 10 in turn and every origin row at qy + 7, the lowest that the reach allows. Its one allowed wait is at the first quad of a taller column after columns of one tile, at most 96 cycles (``FIGURE fill_rate_case_e_column_wait``), and every other tile takes exactly 128 cycles. The bench checks that every quad of these cases has its planned origin and that every pixel has history geometry, apart from case E's pixels below a column's last tile, which must fail with reason 1. Every case checks its results, drain beats and ``quad_valid``.

Besides the top-level bench, three unit benches in tests/unit/ check the window
path, the lanes and the writeback against plain calculations, each with an
option that breaks its reference or the design and must make it fail. The
reset simulation in tests/reset/ checks in four states that no ready, valid,
``reg_ack`` or ``drain_last`` is unknown after reset, on the RTL and on a
netlist.

The returns run measures the largest return latency at full rate. With the
pipelined return path of commit 117c7f8 full rate holds up to 493 cycles, and
494 gives 131.6 cycles a tile, so the stated bound of 480 has 13 cycles of
margin.

The sign-off bench may not override a parameter, so review case R4's run at
two lanes is ``make lanes2``: it builds the same bench against a copy of the
top whose ``LANES`` default is 2, and runs the workload. It gives
``FIGURE lanes 2``, ``FIGURE tile_cycles 256`` and ``FIGURE latency_cycles 16``.
The other eleven runs also pass at two lanes (on commit 07a1d50's RTL and
bench), but only the workload is in the target. At two lanes ``fill_rate``
holds every case to 256 cycles a tile.

A bench takes at most twelve runs, so the second ``reset_sweep`` seed was
dropped when ``history_invalid`` came in, and ``history`` and ``reg_reset``
share one run. Inside a register access the bench accepts both results that
the interface allows, so a set of ``STATUS.history_invalid_seen`` and a clear
meeting in one cycle cannot be told apart at the ports, and the bench does not
check that rule. The equivalence proof shows only that the netlist keeps the
RTL's behaviour there.

Every ``fill_rate`` case failed on the RTL before the fill-path changes of
release 1.5 (commit 83ffb80): the pans ran at 156.6 to 162.5 cycles a tile, the
zooms at 158.3 to 160.2, the pan list waited 8 cycles before tile 25's quad 12,
and a static one-tile column waited 21 cycles before tile 1 and 13 before tile
2. With the hold of the first quad set to 8 cycles instead of 48, the
first-quad check failed at 17 cycles after the band.

Cases 5 and 7 failed on release 1.5's RTL (commit fe9766b): footprints within
one column ran at 136.8 to 156.9 cycles a tile and the pans with the origin row
changing on every quad at 161.7 to 162.4. Cases A to D fail on release 1.6's
RTL (commit 1b5e8ce) at four lanes, at 150.1, 176, 176 and 216.1 cycles a tile
(the slower of each case's two heights). Case E fails at 161.9 cycles a tile
on release 1.7's RTL without the two-band wait at a column's first quad, and a
limit of 79 cycles for its allowed wait fails on the 80 cycles that it takes.

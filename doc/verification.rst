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
     - admission at column starts: the first quad after a reset waits for the first column's first two bands, later columns follow the per-row rule with the fill held at band ends, and a column-height write at each tile end costs no cycle
   * - ``+test=history``
     - invalid records, age limits (``MAX_AGE`` 1 and 254), tolerance edges, ``CONTROL.enable`` 0
   * - ``+test=registers``
     - reset values, every field, clamps, write-1-to-clear, unknown indexes, configuration writes in mid-tile, writes that meet a long gpu reset and are read back
   * - ``+test=gpu_reset``
     - ``gpu_rst_n`` alone in mid-traffic at ten offsets within a period, at its minimum length, with a checker that fails on any valid-and-ready edge during reset; a transfer in the first cycle after the reset
   * - ``+test=reg_reset``
     - ``reg_rst_n`` alone in each phase of a register access, at its minimum length; an access in the first cycle after it
   * - ``+test=reset_sweep``
     - ``gpu_rst_n`` asserted in ``gpu_clk`` steps across two ``reg_clk`` cycles after each read and write request: the four-phase order holds and read data is the model's
   * - ``+test=reset_sweep +seed=2``
     - the same sweep at another ``reg_clk`` phase
   * - ``+test=both_resets``
     - both resets together at minimum length, in mid-traffic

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
The other eleven runs also pass at two lanes, but only the workload is in the
target.

Release 1.4.1
-------------

Release 1.4.1's bench is the base bench with ``eco/bench.patch``, written from the specification apart from
the RTL patch. Its model reads the history invalid bit on a tile's first quad, keeps
``STATUS.history_invalid_seen`` and gives ID revision 0x02. The new run ``history_invalid`` reads ID, drives
the bit on first quads only, on other quads only and on every quad with ``CONTROL.enable`` at 1 and at 0,
toggles ``CONTROL`` with a tile's first quad held back 0 to 130 cycles after the request, and clears
``STATUS`` against sets over the same window. Inside a register access the bench accepts both results
that the interface allows, so a set and a clear meeting in one cycle cannot be told apart at the ports; the
equivalence proof against the RTL covers that rule. The ECO's design description runs it in place of the
second ``reset_sweep`` seed, since a bench takes at most twelve runs. All runs pass at four and at two
lanes (``make eco-lanes2`` builds the patched copy at two lanes). Four faults planted in the new logic (the bit ignored, the bit
taken on other quads, a clear lost, the old ID byte) each fail the patched bench in the sign-off's faults
check.

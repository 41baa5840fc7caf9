TRU integration notes
=====================

TRU is one flat hard block. The chip places two copies, one beside each shader
cluster, with the pre-pass and the L2 port to the west and the dispatcher and the
history writer to the east. This note is what the chip needs to place, connect,
time and power a copy. The ports' behaviour is in doc/interface.rst.

The figures are those of run 31, the layout of release 1.7, read from the
views that ``make views`` wrote from it (runs/views.rst), unless a figure names
another run. What changed for a neighbour since release 1.6 is under
`Release 1.7`_. The release notes (doc/release.rst) give the verdicts of the
whole sign-off runs (see `Open items`_).

Outline and pins
----------------

The outline was fixed at RTL freeze from 60% starting utilization of cells and
macros over the core. The die is the core plus a 1.08 um margin on
each side for the pins.

============  ==============================================================
item          value
============  ==============================================================
core          334.53 x 223.02 um (74,607 um2)
die           336.69 x 225.18 um
utilization   60.0% at RTL freeze (14,257 um2 of cells, 30,516 um2 of macros), 69.5% after routing (run 22)
============  ==============================================================

Pins sit on the die edge, with each bus in bit order so that both neighbours
can route it straight. Interfaces are parted by eight empty tracks. A copy must
not be flipped east to west, which would put its inputs on the east. A copy
flipped north to south keeps every pin on its edge and reverses the order along
it.

=======  =====  ================================================================
edge     layer  order
=======  =====  ================================================================
west     M4     north to south: ``fill_data[511:0]``, ``fill_valid``, ``fill_ready``, gap, ``quad_data[303:0]``, ``quad_valid``, ``quad_ready``, gap, ``shade_data[127:0]``, ``shade_valid``, ``shade_ready``
east     M4     north to south: ``drain_data[255:0]``, ``drain_last``, ``drain_valid``, ``drain_ready``, gap, ``result_data[151:0]``, ``result_valid``
south    M5     west to east: ``reg_rdata[31:0]``, ``reg_ack``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, then ``reg_rst_n`` and ``gpu_rst_n`` 4 um either side of the middle, then ``test_mode`` and ``scan_en`` 12 and 13 um east of it
south    M7     ``gpu_clk`` at the middle of the south edge and ``reg_clk`` 8 um west of it. Each chain's ``scan_in`` beside its ``scan_out``, spread over the whole edge with chain 0 westmost
=======  =====  ================================================================

The pitch is 0.192 um on the west edge and 0.48 um on the east edge. Every
pin's order and coordinate is in doc/pin_order.csv, which
``make pin-order`` generates from the LEF view with scripts/pin_order.py, so
the table follows the layout. The LEF views of runs 13, 14, 15 and 18 give
the same table. For example, ``fill_data[511]`` is pin 1 of the
west edge at y = 221.100 um and ``shade_ready`` pin 950 at y = 35.820 um.

Timing at the ports
-------------------

Every port's budget is the specification's, counted from the mean clock arrival
at the block's registers.

============================  ===============  ======================
interface                     budget           timed against
============================  ===============  ======================
quad stream                   296 ps in, out   ``gpu_clk``
history fill                  408 ps           ``gpu_clk``
shaded-quad return            370 ps           ``gpu_clk``
reuse result                  333 ps           ``gpu_clk``
history drain                 370 ps           ``gpu_clk``
register port                 4 ns             ``reg_clk``
============================  ===============  ======================

The timing views give each port's arcs at aged SS and aged FF. The table below
is read from them (run 31), with an ideal clock edge at the block's clock pin
as time 0. An input must arrive by the latest arrival and hold until the hold
time. An output changes between its least and its greatest clock-to-output.
For example, a quad word launched at the edge that reaches TRU's pin at 0 must
arrive by 732.6 ps at SS and must not change before 288.7 ps. The hold times
are large because the block's registers are clocked long after its pin (see
`Clocks`_).

===============  =======  =================  ================  =================  ================
ports            count    SS latest or most  SS hold or least  FF latest or most  FF hold or least
===============  =======  =================  ================  =================  ================
quad             293 in   732.6              288.7             742.6              203.4
``quad_ready``   1 out    614.5              456.5             384.9              282.8
fill             513 in   845.4              306.0             841.3              200.0
``fill_ready``   1 out    615.7              428.8             396.2              277.8
shade            129 in   811.6              309.8             812.3              203.4
``shade_ready``  1 out    591.7              425.1             376.4              272.4
result           153 out  600.4              429.0             375.2              262.5
``drain_ready``  1 in     820.1              275.5             807.3              187.3
drain            258 out  632.2              411.2             390.2              261.8
register         41 in    9,560.9            4.5               9,790.5            14.0
register         33 out   511.1              274.0             265.5              150.1
===============  =======  =================  ================  =================  ================

Times are in ps, from the ``VIEW PORTS`` lines of ``make views-check``. Inputs that no logic reads (``quad_data[303:293]``, ``quad_data[291]`` and
``reg_wdata[31]``) have no arc. The views hold the grade's aging, so the chip must not derate the TRU
instances' arcs again. The block's own setup and hold uncertainty (22 and 8 ps)
is not in the arcs, and the chip adds its own.

Clocks
------

``gpu_clk`` runs at 1.35 GHz (740.7 ps) and ``reg_clk`` at 100 MHz in
functional mode, both at 100 MHz in scan shift. They are asynchronous, and the
only paths between them are the register port's synchronized handshake, so the
chip needs no relation between them. Each clock pin must see a transition of
50 ps at most, the grade's limit for clock nets, and loads its driver with about
2.6 fF (SS) to 3.1 fF (FF) in run 22's timing views. The block's internal paths
took 22 ps of setup and 8 ps of hold uncertainty, which must cover the jitter of
the chip's clocks.

The chip can balance its tree to ours by clocking the block's pin earlier than the
neighbours' registers by the block's mean register arrival. That is also the
point from which the port budgets count.

==========  ======  =====================  =============  ===========
clock       corner  earliest               mean register  latest
==========  ======  =====================  =============  ===========
gpu_clk     SS      192.9 ps               319.0 ps       394.4 ps
gpu_clk     FF      121.8 ps               205.5 ps       256.2 ps
reg_clk     SS      42.5 ps                49.8 ps        57.4 ps
reg_clk     FF      28.1 ps                34.2 ps        40.0 ps
==========  ======  =====================  =============  ===========

The table is of run 22. On run 31 sign-off reads the mean arrival at the port
registers, from which the port budgets count, as 366.8 ps at SS, 283.3 ps at TT
and 238.6 ps at FF.

The window macros are clocked early on purpose, to give their inputs the 50 ps
of hold they need, so they set the earliest arrival of ``gpu_clk``. The earliest
and latest arrivals are the timing views' clock-tree arcs at the smallest clock
transition, and the mean is read on the block's netlist and SPEF, both on run
22. Against release 1.3 (run 20: 173.1, 306.7 and 388.2 ps at SS) the mean is
12 ps later and the latest register 6 ps later. The tree's leaves became fewer
and wider with release 1.3.1's placement, and their routed wire 24% longer
(runs/congestion.rst). Against release 1.2 (run 18: 196.3, 327.2 and 438.8 ps
at SS) the tree is shorter because it is built of SLVT buffers (the
specification's clock tree section). Its tree was built by the layout tool from the pin and finished on the
routed layout for slew (the specification's clock tree section), which
replaces the plan's placed trunk.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block, two edges after the port rises. The chip must
hold ``gpu_rst_n`` low across at least 4 rising edges of ``gpu_clk`` and
``reg_rst_n`` across at least 4 of ``reg_clk``, and neither may glitch. In the timing views
``gpu_rst_n`` has a setup arc to ``gpu_clk`` (190 to 217 ps at SS over the
transitions of the view, run 22) and arcs to the five stream readies and
valids, which it clears at once. The setup arc was 86 to 122 ps on run 20.
It grew with the paths from ``gpu_rst_n`` through the test bypass of the reset
synchronizers to the registers that hold each unit's reset (``reset_fill_n``
and the others), which the constraints time under the reset's maximum delay of
1,851 ps, so that the repair leaves their buffering slow. The path to
``reset_fill_n`` arrived at 715 ps at SS on run 20 and at 833 ps on run 21,
while the reset's paths to the synchronizers' clears stayed within 6 ps.

``gpu_rst_n`` alone clears the pipeline, the window ring state, the fill buffer,
the writeback ring, the return buffer, the configuration registers and the
counters. Every stream ready and valid is 0 from the moment it is asserted, so
no transfer takes place, and the pre-pass, the fill source, the return path and
the drain receiver must restart with the unit as doc/interface.rst says. A
register access already acknowledged completes once. ``reg_rst_n`` alone resets
the register port's handshake on both clocks and nothing else, so configuration
and streaming traffic go on. With ``test_mode`` at 1 the reset ports drive the
resets directly.

Power
-----

The supplies are ``VDD`` (0.70 V at TT, 0.63 V at SS) and ``VSS``. Their pins are the grid's
straps, which run east to west on M8 and north to south on M9. Run 18's M8
straps are 1.2 um wide at a 4.8 um pitch for each net, so that VDD and VSS
alternate every 2.4 um with 1.2 um between them (46 of VDD, 47 of VSS). The M9
straps are unchanged from run 13, 1.6 um wide at a 12 um pitch for each net with
VDD 6 um from VSS (28 of each). M9 is the kit's top layer, so the chip joins the
block on M9, by its own M9 straps on the same pitch or by bumps on them. Any
chip strap, via or bump that reaches down to M8 must land on the block's M8
strap of its own net, and the chip may route signals on M8 and M9 only between
the straps. The LEF view draws every strap as a pin.

The workload's power on run 31 is 130.6 mW at TT (release 1.6: 128.7 mW, release 1.5: 128.4 mW, release 1.4: 129.5 mW, release 1.3.2:
128.5 mW, release 1.2: 175.3 mW). On run 22 the 20 macros took 55.9 mW, 28.0 mW of which is
the specification's fixed figure for each macro, the registers 27.6 mW and the clock network
13.8 mW.
Each macro's clock is gated by its chip enable, so a macro draws clock power
only in the cycles that it is read or written (the specification's scan and
clock gate section). Note that the macros' Liberty gives the clock pin's energy
with no condition on the chip enable, so the saving against release 1.2 rests
on the real macros' idle clock energy being near zero. The static IR limit is
3% of the supply at TT (21.0 mV of 0.70 V) on each rail, and the drops of the
levels add. The block's own analysis of run 31, at 130.6 mW with a bump array
at 50 um on its M9 straps, read 2.42% (17.0 mV) on VDD, at a hold buffer in channel A
(74.6, 148.2 um), and 2.98% (20.9 mV) on VSS, at the macro clock buffer
``macro_clock_14`` (166.8, 79.9 um) at the west edge of channel B. That leaves only 0.02
points of the 3% on VSS for the chip's own drop up to the block's straps (runs/power_grid.rst has the grid's design). On M5 the VDD and
VSS straps stand half a pitch apart since release 1.3.1, which the chip does
not see: its straps are M8 and M9.

Scan
----

The block has 60 scan chains, ``scan_in[59:0]`` and ``scan_out[59:0]``, of mux-D
flops. The longest holds 484 flops (run 31), with the spare flops in the chains. Chain 59 holds the ``reg_clk``
registers and every other chain ``gpu_clk``'s. In shift, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` opens every
clock gate and bypasses the reset synchronizers, and must be 0 in functional
mode, as must ``scan_en``. The netlist view shows each chain's flops and
inverting stages, which ``make scan-shift`` traces and shifts.

The timing views are of the functional mode only. For shift the chip times the
block from the netlist view, its SPEF and ``tru_shift.sdc``, in which every
port has 4 ns of the 10 ns period. The block does not time ``scan_en`` against
the functional clock, so the chip must switch it only while the clocks run at
100 MHz, at least one 10 ns period before the next edge.

SRAM models
-----------

The kit gives the two SRAM macros only a typical Liberty and no layout. The
block times them with that view at SS and FF, derated by 10% for the missing
corners and aged on top, so every figure through a macro is an estimate. That
covers the window's read paths, the earliest clock arrival above and the power.
Their cells in the GDS are empty, so the chip's GDS needs the memories' own
layouts in their place.

System rules
------------

* The dispatcher is scheduled on the fixed latency of 15 cycles from a quad
  taken to its result sampled.
* Each shaded return must arrive within 480 ``gpu_clk`` cycles of its result for
  full throughput.
* After ``gpu_rst_n`` the pre-pass, the fill source, the return path and the
  drain receiver must restart with the unit as doc/interface.rst says.
* ``reg_clk`` and ``gpu_clk`` are asynchronous, so no timing relation between
  them is needed at the chip level.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
database, after ``make final`` or ``make signoff``, and leaves the flow's
results as they are. ``make views-check`` reads them back.

====================================  ========================================================================
file                                  contents
====================================  ========================================================================
``tru.gds``                           the layout with the cells' layouts merged
``tru.odb``, ``tru.def``              the database and DEF that the GDS was made from
``tru.lef``                           abstract with every pin, M8 and M9 supply pins, obstructions on M1 to M7
``tru_slow.lib``, ``tru_fast.lib``    timing views at aged SS and aged FF, functional mode
``tru.v``, ``tru_physical.v``         routed netlist without and with taps, fill and decap cells
``tru_slow.spef``, ``tru_fast.spef``  parasitics of each corner
``tru_func.sdc``, ``tru_shift.sdc``   both modes' constraints as read on the layout
``view_func.sdc``                     the constraints that the timing views were written from
``pin_order.csv``                     the pin order, as in doc/pin_order.csv
====================================  ========================================================================

Each timing view is written in a session of its own, so the fast view keeps the
fast delays, from the functional constraints without the port driving cells,
which would add a driver's delay to every arc. The session times a gate's
inputs that carry one signal one by one, as the open timer does. The aging reaches the arcs by the
grade's derates on cell delays, which are in force in the session that writes
the view, together with the extracted parasitics. The layout tool applies them
only to the setup and hold arcs, so scripts/model_aging.py scales the
clock-to-output, reset and clock-tree arcs afterwards by the same factors (1.113
late, 0.912 early). The constraints files stand alone, with every port delay
tied to a register by name, and need neither the grade script nor the sign-off
command's own scripts. The kit has one set of extraction rules, so both SPEF
files are one extraction, made by the open layout tool with the kit's via
resistances as sign-off makes it. Read a SPEF with the netlist view. The open
timer does not find its flat instance names when the block is read from the
DEF, because the hierarchy dividers in those names are not escaped.

Release 1.7
-----------

Release 1.7 is a new layout (run 31) of RTL that changes where the history
window keeps its words, when the first quad of a column of more than one tile
is taken, and the ID revision. Outline, pins, pin order and the grid's M8 and
M9 straps are those of release 1.4. For a neighbour:

* A fill source that is always valid keeps the stream at one quad per cycle
  for every motion field and column height (doc/interface.rst, History fill in).
* The first quad of a column of more than one tile waits until the column's
  first two bands have arrived, as the first quad after a reset already did.
  With an always-valid fill this costs nothing, except one wait of about 80
  cycles at the first taller column after columns of one tile. A fill source
  must therefore send a column's second band before its first quad is taken.
* ID reads revision 0x05 (0x54520405 at four lanes).
* Release, the 15-cycle latency and every other port behaviour are unchanged.

Release 1.6
-----------

Release 1.6 is a new layout (run 29) of RTL that changes only where the history
window keeps its words, and the ID revision. Outline, pins, pin order and the
grid's M8 and M9 straps are those of release 1.4. For a neighbour:

* A fill source that is always valid keeps the stream at one quad per cycle when
  every read stays on one column of the window, for example with motion beyond
  the reach. The fields that still slow it at four lanes are given in
  doc/interface.rst (History fill in).
* ID reads revision 0x04 (0x54520404 at four lanes).
* Admission, release, the 15-cycle latency and every port's behaviour were
  unchanged.

Release 1.5
-----------

Release 1.5 is a new layout (run 28) of RTL that holds release 1.4.1's history
invalid bit and a mended fill path. Outline, pins, pin order and the grid's M8
and M9 straps are those of release 1.4. For a neighbour:

* ``quad_data[292]``, history invalid, is read on a tile's first quad, as in
  release 1.4.1, and ``STATUS[2]`` is ``history_invalid_seen``. A pre-pass that
  sends 0 there sees release 1.4's behaviour. ID reads revision 0x03
  (0x54520403 at four lanes).
* After a reset with a first column of one tile, the first quad is held 48
  cycles after its band, so ``quad_ready`` rises at least 48 cycles later than
  on release 1.4. A column of two or more tiles starts as before.
* A fill source that is always valid keeps the stream at one quad per cycle for
  pans, zooms and motion clamped at the window's edge. The one case that still
  slows it is given in doc/interface.rst (History fill in).
* ``quad_data[292]`` is timed with the quad group: its arcs are among the 293
  quad inputs of the table above.

Open items
----------

The figures are of run 31 (release 1.7) unless said otherwise.

============================  ==================================================================
item                          state
============================  ==================================================================
sign-off                      the release notes (doc/release.rst) give the verdict of the whole
                              sign-off run of release 1.7. Its slack is +3.3 ps of setup at SS,
                              on ``quad_valid`` into the enable of
                              ``u_reproject/u_config_bank0_gate``, and +5.97 ps of hold at FF,
                              on ``fill_data[487]`` into ``u_fill/beat_data[487]``, 0.03 ps under
                              the block's +6 ps bar. Hold inside a block has been seen to read 4
                              to 6 ps worse in flat timing at a top than alone, so the chip should
                              time the fill inputs flat
data slew                     0 pins over the 100 ps limit, worst 92.9 ps at SS
clock slew                    every tree pin under 50 ps at SS, FF and TT, worst 49.6 ps at SS
                              (our clock-tree check, on sign-off's extraction). One upper net,
                              ``clknet_3_0_0_gpu_clk``, has two short M5 shapes at the east seam
                              of channel B, against the rule that upper nets stay on M6 and M7
global route                  25 tracks over at the first route and 47 after the repairs on
                              the global routes (run 29: 53 and 53), runs/release_1_7.rst. The
                              router finishes with no fault (see signoff/pending)
IR drop                       2.98% (VSS) and 2.42% (VDD) of 3% used by the block, which
                              leaves 0.02 points for the chip on VSS
timing views                  within 4.36 ps of the block at 60 ports, on the pessimistic side
input hold, ideal edges       with the constraints of the timing views, whose inputs have no
                              driving cell and so ideal transitions, hold reads -0.2 ps at SS
                              and -2.2 ps at FF. Sign-off's constraints, with a BUFx4 driving each
                              input, read at least +16.0 ps at SS and +5.97 ps at FF. A chip that
                              drives the inputs with edges sharper than a BUFx4's must time its
                              own hold there
shift mode                    no timing view, the chip times shift from the netlist and SPEF
SRAM layouts                  empty cells in the GDS
============================  ==================================================================

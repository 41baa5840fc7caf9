TRU releases
============

Release 1.7
-----------

Release 1.7 of TRU is commit e246f12. Each strip of the history window now
holds one band of eight ring rows across the whole window instead of a turned
16-pixel column (doc/spec.rst, History window), and a half read whose row lies in
a virtual band takes no macro cycle. The band that an always-valid fill writes
while a tile is read is then never read by that tile, so the fill keeps one quad
per cycle for every motion field, where release 1.6 ran the bench's fields A to D
at 148 to 216 cycles a tile. The first quad of a column of more than one tile now
waits for the column's first two bands, as the first quad after a reset did, so
that the fill keeps its lead after columns of one tile (one wait of 80 cycles at
such a change in the bench). That changes the admission rule of a column's first
quad and the interface's first-quad rule for such a column. ID reads revision
0x05. Release, latency, ports and pins are unchanged.

Its layout is run 31, made from synthesis on the new RTL (runs/release_1_7.rst).
The routed ECO moves a buffer between an input port and its register one step
along a ladder of Vt and hold cells where the end is short of setup or hold, and
it moves the three tree buffers at the west edge of channel B, where the VSS
rails' drop is highest, 6 um east.

Sign-off of 1.7
~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on the work build of run 31 and wrote
``runs/signoff.csv``::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS | 0.00331 ns, quad_valid to u_reproject/u_config_bank0_gate/u_cell/ENA
    hold/func/FF | 0.00597 ns, fill_data[487] to u_fill/beat_data[487]$_DFF_P_/D
    port_skew/func/SS/gpu_clk | 0.024154 ns (at most 0.037035), mean 0.3668; 0 of 1472 port registers over
    drop/VSS | 2.9843 % (at most 3), 20.9 mV at macro_clock_14 (166.806, 79.92)

``make views`` and ``make views-check`` passed on run 31, with the netlist view proved equivalent to
the RTL. CI passed on a clean clone of commit 8a1e549 with an empty HOME, in 41.7 minutes, beside the
whole run; the later commits change documents and the record only. ``make signoff`` was not run from a
clean clone of the release commit.

====================================  ============================================
check                                 release 1.7 (run 31)
====================================  ============================================
clock tree slew and layers            FAIL: every tree pin within 50 ps (worst 49.6 ps
                                      at SS), but ``clknet_3_0_0_gpu_clk`` has two
                                      short M5 shapes among 1,205 upper nets
aged timing                           PASS, flop to flop +25.5 ps at SS
Vt mix                                PASS, SLVT 20.2% of 129,954 cells
scan shift                            PASS, 60 chains, longest 484 flops
reset simulation                      PASS on the RTL and the netlist
====================================  ============================================

Open on this release: the clock tree check's layer rule fails on one trunk net, and so
``make signoff`` fails although the sign-off command passes. Hold at FF is +5.97 ps, 0.03 ps
under the block's +6 ps bar. The global-route overflow (25 and 47 tracks) is not zero.
Static IR drop on VSS is 2.98% of the 3%. The logic cells (129,954) stay above 115,000. With
the timing views' own constraints input hold reads -0.2 ps at SS and -2.2 ps at FF, which the
integration notes give the chip. Trials p1 to p5 of the routed ECO were the candidates on the
way (runs/release_1_7.rst).

Release 1.6
-----------

Release 1.6 of TRU is commit 1b5e8ce. It changes where the history window keeps
its words: each strip's 16-pixel column turns by one strip with every row pair
(doc/spec.rst, History window). A fill source that is always valid then keeps one
quad per cycle when every read stays on one column of the window, which release
1.5 did not do for motion beyond the reach with the origin row changing on every
quad (about 162 cycles a tile) or for origins that change on every quad within one
column (137 to 157). Fields that keep one row parity's strip busy in almost every
cycle still slow the stream at four lanes, at 150 to 188 cycles a tile in the
bench's cases, and doc/interface.rst states that exception. ID reads revision
0x04. Admission, release, latency, ports and pins are unchanged.

Its layout is run 29, made from synthesis on the new RTL (runs/release_1_6.rst).
The routed ECO no longer puts a clock relay where a wire's middle lies over a
macro while the net is within the 50 ps limit, and it feeds a tree buffer that
the tree builder hung across a macro from the level above, through a buffer on
its side. Without that, the port registers behind ``clkbuf_leaf_9_gpu_clk``
ended 47.5 ps after their mean (trial e1).

The files of release 1.4.1's metal-only ECO are back in the tree (eco/README.rst),
as they were at commit 77b5a76, where they run. The build and CI do not use them.

Sign-off of 1.6
~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on the work build of run 29 and wrote
``runs/signoff.csv``::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran from a clean clone of commit 1b5e8ce, the release commit, with an empty build
folder. It rebuilt run 29, whose final DEF equals the work build's byte for byte, and ended::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check against the committed ``runs/signoff.csv`` included. Our own checks passed, and the
whole run ended without an error after 93 minutes (00:09 to 01:42). CI passed on a clean clone of 1b5e8ce
with an empty HOME, in 31.7 minutes, beside that run. The commits after 1b5e8ce change documents only.

====================================  ============================================
check                                 release 1.6 (run 29)
====================================  ============================================
clock tree slew and layers            PASS, worst tree pin 49.9 ps at SS, 903
                                      upper nets all on M6 and M7
aged timing                           PASS, flop to flop +6.0 ps at SS
Vt mix                                PASS, SLVT 16.4% of 132,642 cells
scan shift                            PASS, 60 chains, longest 484 flops
reset simulation                      PASS on the RTL and the netlist
====================================  ============================================

``make views`` and ``make views-check`` passed on run 29, with the netlist view proved
equivalent to the RTL.

Open on this release: the global-route overflow (53 and 53 tracks) is not zero, and is
above run 28's 24 and 22. Static IR drop on VSS is 2.97% of the 3%. The logic cells
(132,642) stay above 115,000. The fields of the exception above run at 150 to 188 cycles
a tile at four lanes. With the timing views' own constraints input hold reads -1.7 ps at
SS and -3.2 ps at FF, which the integration notes give the chip. Trials e1 to e4 of the
routed ECO were the candidates on the way (runs/release_1_6.rst).

Release 1.5
-----------

Release 1.5 of TRU is commit fe9766b. It takes release 1.4.1's history invalid
bit (``quad_data[292]``, ``STATUS[2]``) into the RTL, mends the fill path so that a fill
source that is always valid keeps one quad per cycle, and gives ID revision 0x03. Its
layout is run 28: run 27, made from synthesis on the new RTL, with a routed ECO that
moves the macro clock feeders off their source driver and takes out the delay buffers
above the shade port gate (runs/release_1_5.rst). The metal-only ECO level of release
1.4.1 is retired, and releases 1.4 and 1.4.1 stand at commit 77b5a76.

The fill path has three changes (doc/spec.rst, History window and Admission). A quad that
keeps the last quad's origin column and one row parity's row repeats that half of the
window read, which leaves its strip to the fill. The fill may run 8 rows past
``rows_written``. The first quad of a one-tile first column after a reset waits 48 cycles
after its band. The bench's new ``fill_rate`` run holds ``quad_ready`` high after the first
quad for pans beyond the reach, zooms, per-tile pans, one-tile first columns and origins on
a strip's edge. One field still slows the stream, which doc/interface.rst states: origins
that change on every quad within one strip, at 156.9 cycles a tile.

Sign-off of 1.5
~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on the work build of run 28 and wrote
``runs/signoff.csv``::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran from a clean clone of commit fe9766b, the release commit, with an empty build
folder. It rebuilt run 28, whose final DEF equals the work build's byte for byte, and ended::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check against the committed ``runs/signoff.csv`` included. Our own checks passed, and the
whole run ended without an error after 67 minutes (19:28 to 20:36). CI passed on a clean clone of fe9766b
with an empty HOME, in 20.7 minutes, beside that run. The commits after fe9766b change documents, run
records and the layout picture, and remove a script that no target uses.

====================================  ============================================
check                                 release 1.5 (run 28)
====================================  ============================================
clock tree slew and layers            PASS, worst tree pin 49.5 ps at SS, 977
                                      upper nets all on M6 and M7
aged timing                           PASS, flop to flop +27.3 ps at SS
Vt mix                                PASS, SLVT 17.6% of 129,082 cells
scan shift                            PASS, 60 chains, longest 484 flops
reset simulation                      PASS on the RTL and the netlist
====================================  ============================================

Open on this release: the global-route overflow (24 and 22 tracks) is not zero, and is
above run 24's 11 and 10. Hold at FF is +5.3 ps at the fill inputs, under the block's
+6 ps bar. The logic cells (129,082) stay above 115,000. The one motion field above runs
at 156.9 cycles a tile. With the timing views' own constraints input hold reads +8.9 ps
at SS and -0.2 ps at FF, which the integration notes give the chip. Runs 25 and 26, and
run 27 alone, were candidates on the way (runs/release_1_5.rst).

Releases 1.4 and 1.4.1
----------------------

Releases 1.4 and 1.4.1 of TRU are both commit 77b5a76. ``make signoff`` builds and
signs off release 1.4 from the committed RTL and scripts, checks that its final DEF is
that of ``signoff/base.sha256``, then applies ``eco/`` to a copy and signs off release
1.4.1 on release 1.4's database.

Release 1.4 is run 24: release 1.3.2's RTL, constraints and netlist with 1,965 spare
cells in 160 clusters placed from the first placement (runs/spare_cells.rst). Its
function, latency and throughput are those of release 1.3.2. The spare flops sit on
ungated leaves and in the scan chains, and the gates, ties and tie nets are kept from
every repair. The routed ECO's clock slew repair was mended for the new placement: no
stronger buffer behind a clock gate, and one slew buffer for each group of far loads.

Run 24 keeps the placement, spares and clock tree of run 23, the first layout with
spares (commit 9b8a9b2), whose global route ended 17 tracks over at the first route and
17 after the repairs, above release 1.2's 13 and 12. Most of those edges stood beside an
M5 strap column, where each stack from M5 to M8 landed 0.6 um of M6. Run 24 builds the
grid's stacks with two rows of cuts in place of eight before global routing, and reads 11
and 10 (runs/congestion.rst). Its timing ECO now also gives hold buffers on late paths a
smaller cell where hold keeps its margin, which took setup at SS from +0.4 to +8.0 ps in
the flow's session, runs until hold reaches the repair's 7 ps, and puts a relay buffer
on a branch behind a clock gate whose slew is over the 50 ps limit (filter lane 0, 51.3 ps
before). Bank 1's enable in the change moved from an AO21 to an OA21 of the same cluster,
where the router had left three end-of-line violations (runs/eco.rst, trials 7 and 8).

Release 1.4.1 adds the history invalid bit on ``quad_data[292]``, ``STATUS[2]``
(``history_invalid_seen``) and ID revision 0x02 (doc/interface.rst) in the metal and
via layers only. ``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/history_invalid.tcl``
hold the change, and ``signoff/tru_eco.toml`` signs it off against the patched RTL and
bench with a frozen table on release 1.4's DEF (runs/eco.rst). It uses 59 spares and
reroutes the 99 nets it touches, and adds, removes, moves and resizes no cell.

Sign-off of 1.4 and 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on the work build of run 24, before the timing ECO's
relay buffers behind the filter gate, and on its ECO layout of trial 7 (runs/eco.rst), and wrote
``runs/signoff.csv``. Release 1.4's run ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's run failed only the routing check, on the router's three end-of-line markers, which trial 8,
the release's change, removes. Partial runs on the final layouts passed slack, electrical and routing
(release 1.4) and frozen, slack, electrical, routing and equiv (release 1.4.1).

``make signoff`` then ran once from a clean clone of commit 77b5a76 with an empty build folder. It built
run 24 from synthesis to GDS, signed it off and ran our own checks, checked the final DEF against
``signoff/base.sha256``, synthesized the patched RTL, ran the ECO on run 24's database, signed that off
and ran our own checks on it. Release 1.4 ended **SIGNOFF PASS tru: 29 passed** (record included), with its
final DEF equal to ``signoff/base.sha256``, and release 1.4.1 ended **SIGNOFF PASS tru_eco: 31 passed**. Our own
checks passed on both releases (the table below), and the run ended without an error after 156
minutes.

Our own checks on 1.4 and 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ============================================  ============================================
check                                 release 1.4 (run 24)                          release 1.4.1
====================================  ============================================  ============================================
clock tree slew and layers            PASS, worst tree pin 47.4 ps at SS, 1,067     PASS, worst tree pin 47.4 ps at SS, 1,067
                                      upper nets all on M6 and M7                   upper nets all on M6 and M7
aged timing                           PASS, flop to flop +33.4 ps at SS             PASS, flop to flop +11.5 ps at SS
Vt mix                                PASS, SLVT 17.2% of 131,905 cells             PASS, SLVT 17.2% of 131,905 cells
scan shift                            PASS, 60 chains, longest 483 flops            PASS, 60 chains, longest 483 flops
reset simulation                      PASS on the RTL and the netlist               PASS on the patched RTL and the netlist
====================================  ============================================  ============================================

Open on these releases: the global-route overflow (11 and 10 tracks) is not zero, as the
limit asks, though below release 1.2's. Power (129.5 mW) rose 0.59 mW above run 23 from the
repair's sizing on the new routes, more than the spares account for. The logic cells (131,905)
stay above 115,000. The timing views' own constraints read input hold of -1.2 ps at SS on
release 1.4 and -3.4 ps on release 1.4.1, which the integration notes give the chip. Run 23
(commit 9b8a9b2) was the first candidate for release 1.4 and is replaced by run 24 for its
overflow.

Release 1.3.2
-------------

Release 1.3.2 of TRU is commit 8c41a25. It brings the global-route overflow
after the repairs below release 1.2 and puts margin back on setup at SS, and
keeps release 1.3's RTL, constraints and netlist, and with them its function,
latency and throughput. The layout it builds is run 22 (runs/README.rst), and
``make views`` writes the hand-off views from it (doc/integration.rst).
runs/congestion.rst has the measurements and the trials.

Against 1.3.1 the layout changes in two places:

* global routing updates its routes twice more after the last repair
  (``flow/route_overflow.tcl``). The update after power recovery had stopped
  after three passes with the overflow still falling, at 23 tracks on run 21,
  and the two more updates take it to 9;
* the routed ECO gives a clock gate whose enable has less than 10 ps of setup
  the SLVT cell of the same size and footprint (``flow/eco.tcl``). The gates
  are clocked near the root of the tree, and the RVT gate's 57 to 67 ps of
  setup at SS decided the path from ``quad_valid`` to
  ``u_reproject/u_counter_gate``, which run 21 passed at +0.03 ps and the
  layout with the new routes failed at -2.7 ps. On run 22 the counter gate and
  ``u_reproject/u_config_bank1_gate`` took the SLVT cell.

Sign-off of 1.3.2
~~~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on the build of run 22, made
from the scripts and RTL of commit fc4aa2a, and wrote ``runs/signoff.csv``,
which commit 8c41a25 holds as the command wrote it. ``make signoff`` then ran
once from a clean checkout of commit 8c41a25 with an empty build folder. It
built run 22 from synthesis to GDS, ran the whole sign-off and then our own
checks. The sign-off command's summary::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.001974 hold_slack_ns=0.00714 power_mw=128.53 synth_cells=84277
          cell_area_um2=21073 die_area_um2=75816 die_aspect=1.4952 tile_throughput=512

It took 76 minutes, and its final DEF is byte for byte that of the work build.

The worst setup path at SS runs from the fill input ``fill_data[58]`` into
``u_fill/beat_data[58]`` (+1.97 ps), and the worst path from a flop to a flop
from ``u_crossbar/tap_ctx[40]`` into ``g_lane[3].u_filter/row_top[28]``
(+15.6 ps). The worst hold path at FF runs from ``u_window/footprint[256]``
into ``u_crossbar/carry_words[256]`` (+7.1 ps). runs/signoff_release.rst gives
every check's line.

Our own checks on 1.3.2
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran our checks on run 22 after the sign-off command, and all
five pass.

====================================  =======  ============================================================
check                                 result   figures
====================================  =======  ============================================================
clock tree slew and layers            PASS     worst tree pin 47.2 ps at SS, 43.4 ps at FF, 43.5 ps at TT;
                                               all 956 upper clock nets on M6 and M7
aged timing, both modes, SS and FF    PASS     functional setup +2.0 ps at SS, hold +7.1 ps at FF, flop
                                               to flop +15.6 ps at SS
Vt mix                                PASS     SLVT 17.6% of 127,788 cells
scan shift, every chain               PASS     60 chains, longest 479 flops
reset simulation, RTL and netlist     PASS     4,558 samples of the port handshakes, none unknown
====================================  =======  ============================================================

The hand-off views of run 22 were written by ``make views`` and read back by
``make views-check`` on the same build (runs/views.rst). Pins agree in the LEF,
DEF and GDS, the netlist view is proved equal to the RTL, the constraints views
read sign-off's slack, and the timing models lie within 4.70 ps of the block at
60 ports, always on the pessimistic side. With the views' own constraints,
whose inputs have ideal edges, input hold reads +0.1 ps at SS and +1.8 ps at
FF (1.3.1: -3.0 and -1.4 ps).

Figures of 1.3.2
~~~~~~~~~~~~~~~~

====================================  ==============================  ======================================
target                                limit                           run 22 (run 21)
====================================  ==============================  ======================================
clock, SS, 15-year aging              1.35 GHz (740.7 ps)             setup +1.97 ps (+0.03), hold +12.4 ps
hold at FF                            slack at least 0                +7.1 ps (+5.1)
power, workload at TT                 at most 161 mW for 1.3          128.5 mW (128.5)
logic cells after layout              at most 115,000 for 1.3         127,788, missed (127,766)
global-route overflow                 no track over                   11 / 9, open (11 / 23)
throughput and latency                512 cycles a tile, 16 cycles    128 x 4 lanes, 15 cycles
data slew                             100 ps                          94.3 ps worst, at SS (94.3)
clock slew at the registers           50 ps                           34.4 ps at TT (34.2)
clock slew at every tree pin          50 ps                           47.2 ps worst, at SS (47.3)
port register skew, gpu_clk           37.0 ps                         30.7 ps at SS (30.5)
static IR drop                        3% per rail                     VDD 2.13%, VSS 1.91% (2.13%, 1.88%)
DRC, routing, LVS                     no fault                        none in the judged rules
outline                               75,816 um2, aspect 1.45-1.55    336.69 x 225.18 um, 1.495
synthesis                             about 80,000 instances          84,297 cells (84,297)
SLVT share                            at most 25%                     17.6% (17.6%)
scan                                  chains of at most 500 flops     60 chains, longest 479
coverage                              90% lines and branches          100%, 97.1%
mutants                               85% all, 70% control            30 of 30, 20 of 20
====================================  ==============================  ======================================

The overflow is given at the end of the global route's first route and after
the repairs on the global routes and the two more updates, which is the route
that detailed routing starts from (release 1.2: 13 / 12).

Open items of 1.3.2
~~~~~~~~~~~~~~~~~~~

* Global routing ends 9 tracks over after its repairs (1.2: 12) and 11 after
  its first route (1.2: 13), one track on each edge and every edge with free
  tracks left. The limit allows none, so the row stays in ``signoff/pending``.
  The router finishes with no fault.
* Setup at SS is +1.97 ps, on a fill input whose budget counts from the mean
  register arrival. That arrival rose from 314.3 ps on 1.3 to 325.7 ps on
  1.3.1 (326.7 ps on 1.3.2) with fewer and wider leaves of the clock tree,
  whose routed wire is 24% longer. Why the tree builder chose them was not
  found (runs/congestion.rst).
* The logic cells are 127,788, above the 115,000 aimed at for 1.3.

The sign-off command found five of its checks not applicable to this block and
ran none of them: frozen, antenna, rebuilt, levels and faults.

Release 1.3.1
-------------

Release 1.3.1 of TRU is commit 470948b. It takes back the global-route
overflow that grew with release 1.3 and keeps 1.3's RTL, constraints and
netlist, and with them its function, latency and throughput. The layout it
builds is run 21 (runs/README.rst), and ``make views`` writes the hand-off
views from it (doc/integration.rst). runs/congestion.rst has the cause and
every trial.

Run 20's overflow sat on the columns of the M5 power straps: 82 of its 85
horizontal edges over capacity lie on one. Each strap's stacks from the M2
rails take M4 tracks and its stacks to M8 take M6 tracks, and the two straps
of a pair stood 0.072 um apart, so both rails' stacks stood in one column. The
worst column was at the top of bank 0, which 645 routes from the west band's
port registers and fill buffer crossed on M6, the one layer that crosses a
macro west to east. Against 1.3 the layout changes in four places:

* the VDD and VSS straps on M5 stand half a pitch apart (``flow/pdn.tcl``);
* the macros around channel A stand 4.8 um below the core's north edge, and
  the rows above them are left to the wires (``flow/macros.tcl``);
* the hold of the data inputs is repaired in a pass of its own without the
  RVT delay cells, after the paths between registers (``flow/hold_repair.tcl``,
  ``flow/eco.tcl``);
* the routed ECO's clock slew relays are SLVT, like the tree's buffers
  (``flow/eco.tcl``).

Sign-off of 1.3.1
~~~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on the build of run 21, made
from the scripts and RTL of commit 4ad53b1, and wrote ``runs/signoff.csv``,
which commit 470948b holds as the command wrote it. ``make signoff`` then ran
once from a clean checkout of commit 470948b with an empty build folder. It
built run 21 from synthesis to GDS, ran the whole sign-off and then our own
checks. The sign-off command's summary::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=3e-05 hold_slack_ns=0.005135 power_mw=128.54 synth_cells=84277
          cell_area_um2=21071 die_area_um2=75816 die_aspect=1.4952 tile_throughput=512

It took 81 minutes.

The worst setup path at SS runs from ``quad_valid`` into the enable of the
clock gate ``u_reproject/u_counter_gate`` (+0.03 ps), and the worst path from a
flop to a flop from ``u_crossbar/tap_ctx[40]`` into
``g_lane[3].u_filter/row_top[28]`` (+17.1 ps). The worst hold path at FF ends
at ``u_fill/g_entry[2].ring_row[1]`` (+5.1 ps). runs/signoff_release.rst gives
every check's line.

Our own checks on 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran our checks on run 21 after the sign-off command, and all
five pass.

====================================  =======  ============================================================
check                                 result   figures
====================================  =======  ============================================================
clock tree slew and layers            PASS     worst tree pin 47.3 ps at SS, 43.2 ps at FF, 43.3 ps at TT;
                                               all 955 upper clock nets on M6 and M7
aged timing, both modes, SS and FF    PASS     functional setup +0.0 ps at SS, hold +5.1 ps at FF, flop
                                               to flop +17.1 ps at SS
Vt mix                                PASS     SLVT 17.6% of 127,766 cells, utilization 69.5%
scan shift, every chain               PASS     60 chains, longest 479 flops
reset simulation, RTL and netlist     PASS     4,558 samples of the port handshakes, none unknown
====================================  =======  ============================================================

The hand-off views of run 21 were written by ``make views`` and read back by
``make views-check`` on the same build (runs/views.rst). Pins agree in the LEF,
DEF and GDS, the netlist view is proved equal to the RTL, the constraints views
read sign-off's slack, and the timing models lie within 4.57 ps of the block at
60 ports, always on the pessimistic side. With the views' own constraints,
whose inputs have ideal edges, input hold reads -3.0 ps at SS; the integration
notes list it.

Figures of 1.3.1
~~~~~~~~~~~~~~~~

====================================  ==============================  ======================================
target                                limit                           run 21 (run 20)
====================================  ==============================  ======================================
clock, SS, 15-year aging              1.35 GHz (740.7 ps)             setup +0.03 ps (+6.9), hold +9.9 ps
hold at FF                            slack at least 0                +5.1 ps (+6.5)
power, workload at TT                 at most 161 mW for 1.3          128.5 mW (127.9)
logic cells after layout              at most 115,000 for 1.3         127,766, missed (124,280)
global-route overflow                 no track over                   11 / 23, open (96 / 130)
throughput and latency                512 cycles a tile, 16 cycles    128 x 4 lanes, 15 cycles
data slew                             100 ps                          94.3 ps worst, at SS (91.7)
clock slew at the registers           50 ps                           34.2 ps at TT (31.3)
clock slew at every tree pin          50 ps                           47.3 ps worst, at SS (47.3)
port register skew, gpu_clk           37.0 ps                         30.5 ps at SS (26.2)
static IR drop                        3% per rail                     VDD 2.13%, VSS 1.88% (1.56%, 2.15%)
DRC, routing, LVS                     no fault                        none in the judged rules
outline                               75,816 um2, aspect 1.45-1.55    336.69 x 225.18 um, 1.495
synthesis                             about 80,000 instances          84,297 cells (84,297)
SLVT share                            at most 25%                     17.6% (21.0%)
scan                                  chains of at most 500 flops     60 chains, longest 479
coverage                              90% lines and branches          100%, 97.1%
mutants                               85% all, 70% control            30 of 30, 20 of 20
====================================  ==============================  ======================================

The overflow is given at the end of the global route's first route and after
the repairs on the global routes, which is the route that detailed routing
starts from (release 1.2: 13 / 12).

Open items of 1.3.1
~~~~~~~~~~~~~~~~~~~

* Global routing ends 23 tracks over after its repairs, against 12 on 1.2;
  the first route ends at 11 (1.2: 13). Most of what is left is the seam of
  bank 3 in channel B, as on 1.0 to 1.2 (``signoff/pending``). The router
  finishes with no fault.
* Setup at SS is +0.03 ps, on the path from ``quad_valid`` to a clock gate's
  enable that the tree sets: the mean register arrival rose from 314.3 to
  325.7 ps at SS, for a reason not found.
* The logic cells are 127,766, above the 115,000 aimed at for 1.3 and 3,486
  more than 1.3, most of them hold buffers on the data inputs and cones that
  setup repair rebuilt.

The sign-off command found five of its checks not applicable to this block and
ran none of them: frozen, antenna, rebuilt, levels and faults.

Release 1.3
-----------

Release 1.3 of TRU is commit 1cc8e18. It recovers power and area from 1.2 and
keeps its function, latency and throughput. The layout it builds is run 20
(runs/README.rst), and ``make views`` writes the hand-off views from it
(doc/integration.rst). runs/recovery.rst measures where run 18's power, cells
and wire went and records every change and trial.

Against 1.2 the RTL changes in one place: each SRAM wrapper gates its macro's
clock with the macro's registered chip enable, with ``test_mode`` opening the
gate. The macros' Liberty charges the clock pin on every edge, and the window's
macros are enabled in 9 to 43% of the workload's cycles, so their clock pins
fell from 72.6 to 24.8 mW. The layout places each gate at its macro's clock pin
and feeds it early as it fed the macro before, 105 ps ahead of the launch
registers at FF. The clock tree is built of SLVT buffers. Setup repair after
the tree and on global routes runs without its buffering pass. ``scan_en`` has a
placed tree instead of repair's chains. Each scan chain starts and ends on a
flop of an ungated leaf near the mean clock arrival, the macro clock feeders
and relays are BUFx24, and the routed ECO runs another round while a data pin
is over the slew limit. Our aged timing check also names the worst path from a
flop to a flop.

The register copies for the wide selects, open in 1.2, were found to have led
the tree builder to RVT buffers, which made the deep tree. With the SLVT tree
they gave no fewer cells and no better slack, so they stay out of the RTL.

Sign-off of 1.3
~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on the build of run 20, made
from the scripts and RTL of commit 9bd3170, and wrote ``runs/signoff.csv``,
which commit 1cc8e18 holds as the command wrote it. ``make signoff`` then ran
once from a clean checkout of commit 1cc8e18 with an empty build folder. It
built run 20 from synthesis to GDS, ran the whole sign-off and then our own
checks. The sign-off command's summary::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.006877 hold_slack_ns=0.006466 power_mw=127.9 synth_cells=84277
          cell_area_um2=20834 die_area_um2=75816 die_aspect=1.4952 tile_throughput=512

The worst setup path at SS runs from ``fill_data[152]`` into
``u_fill/beat_data[152]`` (+6.9 ps), and the worst path from a flop to a flop
from ``u_crossbar/tap_ctx[18]`` into ``g_lane[1].u_filter/row_top[54]``
(+13.4 ps). The worst hold path at FF ends at
``u_reproject/input_quad[114]`` (+6.5 ps). runs/signoff_release.rst gives every
check's line.

Our own checks on 1.3
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran our checks on run 20 after the sign-off command, and all
five pass. The aged timing check now also names the worst path from a flop to
a flop in each mode and corner.

====================================  =======  ============================================================
check                                 result   figures
====================================  =======  ============================================================
clock tree slew and layers            PASS     worst tree pin 47.3 ps at SS, 44.5 ps at FF, 44.4 ps at TT;
                                               all 1,009 upper clock nets on M6 and M7
aged timing, both modes, SS and FF    PASS     functional setup +6.9 ps at SS, hold +6.5 ps at FF, flop
                                               to flop +13.4 ps at SS
Vt mix                                PASS     SLVT 21.0% of 124,280 cells, utilization 69.2%
scan shift, every chain               PASS     60 chains, longest 479 flops
reset simulation, RTL and netlist     PASS     4,558 samples of the port handshakes, none unknown
====================================  =======  ============================================================

The hand-off views of run 20 were written by ``make views`` and read back by
``make views-check`` on the same build (runs/views.rst). Pins agree in the LEF,
DEF and GDS, the netlist view is proved equal to the RTL, the constraints views
read sign-off's slack, and the timing models lie within 4.24 ps of the block at
60 ports, always on the pessimistic side.

Figures of 1.3
~~~~~~~~~~~~~~

====================================  ==============================  ======================================
target                                limit                           run 20 (run 18)
====================================  ==============================  ======================================
clock, SS, 15-year aging              1.35 GHz (740.7 ps)             setup +6.9 ps (+3.1), hold +13.4 ps
hold at FF                            slack at least 0                +6.5 ps (+2.5)
power, workload at TT                 at most 161 mW for 1.3          127.9 mW (175.3)
logic cells after layout              at most 115,000 for 1.3         124,280, missed (134,582)
throughput and latency                512 cycles a tile, 16 cycles    128 x 4 lanes, 15 cycles
data slew                             100 ps                          91.7 ps worst, at SS (92.7)
clock slew at the registers           50 ps                           31.3 ps at TT (33.7)
clock slew at every tree pin          50 ps                           47.3 ps worst, at SS (48.1)
port register skew, gpu_clk           37.0 ps                         26.2 ps at SS (19.2)
static IR drop                        3% per rail                     VDD 1.56%, VSS 2.15% (1.79%, 1.87%)
DRC, routing, LVS                     no fault                        none in the judged rules
outline                               75,816 um2, aspect 1.45-1.55    336.69 x 225.18 um, 1.495
synthesis                             about 80,000 instances          84,297 cells (84,387)
SLVT share                            at most 25%                     21.0% (14.4%)
scan                                  chains of at most 500 flops     60 chains, longest 479
coverage                              90% lines and branches          100%, 97.1%
mutants                               85% all, 70% control            30 of 30, 20 of 20
====================================  ==============================  ======================================

Open items of 1.3
~~~~~~~~~~~~~~~~~

* The logic cells are 124,280, above the 115,000 aimed at. Estimating signal
  wires on M4 cut the clock tree step to 116,906 cells, but those layouts did
  not close in the routed ECO (runs/recovery.rst).
* The SLVT share rose from 14.4% to 21.0%, within its limit, because the SLVT
  tree and setup repair's Vt swaps took the place of buffers.
* Global routing ends 96 tracks over, against 12 on 1.2 (``signoff/pending``).
  The router finishes with no fault. The item got worse with this release and
  was not fixed before it. The same netlist at placement densities from 0.56
  to 0.67 ended at 14 to 217 tracks, and the two lowest did not close the
  routed ECO.

Closed since 1.2: hold at FF (+6.5 ps), the ``scan_en`` tree and the register
copies' deep tree. The sign-off command found five of its checks not
applicable to this block and ran none of them: frozen, antenna, rebuilt, levels
and faults.

Release 1.2
-----------

Release 1.2 of TRU is commit 86edcd6. It holds the same RTL, testbench, protocol
models and constraints as 1.1, the layout scripts with the changes below, the
sign-off configuration with the figures of its own layout, and the documents.
The layout it builds is run 18 (runs/README.rst), and ``make views`` writes the
hand-off views from it (doc/integration.rst).

Against 1.1 the layout changes in the routed ECO alone. Each round now has the
open layout tool extract the layout with the kit's via resistances, as sign-off
extracts it, and times it with a gate's inputs that carry one signal timed one
by one, as sign-off's timer does. The layout tool's own extraction leaves the
via resistances out, and read the clock tree a few ps early at FF. The ECO's
margins were set again for the new extraction (runs/hold_margin.rst). The RTL,
the netlist and the layout up to routing are those of 1.1.

Our own checks and the views changed with it. The aged timing and clock tree
checks extract with the via resistances and read sign-off's figures, and the
routed-design checks that CI runs read the ECO's extraction. The views'
SPEF comes from the same extraction, the constraints views are resolved by the
open timer, and the timing models are written with inputs timed one by one,
which removed their hold pessimism at the readies and valids (runs/views.rst).

Sign-off of 1.2
~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on a build of commit 3ad8765,
which builds the same layout, and wrote ``runs/signoff.csv``, which commit
c544a86 holds as the command wrote it. ``make signoff`` then ran once from a
clean checkout of commit 86edcd6 with an empty build folder. It built run 18
from synthesis to GDS, ran the whole sign-off and then our own checks. The
sign-off command's summary::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.003122 hold_slack_ns=0.00251 power_mw=175.34 synth_cells=84367
          die_area_um2=75816 die_aspect=1.4952 tile_throughput=512

The worst setup path at SS runs from ``scan_in[43]`` into the scan input of
``u_crossbar/tap_records[580]`` (+3.1 ps), and the worst hold path at FF from
``fill_data[56]`` into ``u_fill/beat_data[56]`` (+2.5 ps).
runs/signoff_release.rst gives every check's line.

Our own checks on 1.2
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran our checks on run 18 after the sign-off command, and all
five pass. Aged timing and the clock tree check now extract with the via
resistances, so their slack equals sign-off's.

====================================  =======  ============================================================
check                                 result   figures
====================================  =======  ============================================================
clock tree slew and layers            PASS     worst tree pin 48.1 ps at SS, 44.1 ps at FF, 45.0 ps at TT;
                                               all 977 upper clock nets on M6 and M7
aged timing, both modes, SS and FF    PASS     functional setup +3.1 ps at SS, hold +2.5 ps at FF
Vt mix                                PASS     SLVT 14.4% of 134,582 cells, utilization 69.8%
scan shift, every chain               PASS     60 chains, longest 479 flops
reset simulation, RTL and netlist     PASS     4,558 samples of the port handshakes, none unknown
====================================  =======  ============================================================

The hand-off views of run 18 were written by ``make views`` and read back by
``make views-check`` on the same build (runs/views.rst). Pins agree in the LEF,
DEF and GDS, the netlist view is proved equal to the RTL, the constraints views
read sign-off's slack, and the timing models lie within 4.6 ps of the block at
60 ports, always on the pessimistic side.

Figures of 1.2
~~~~~~~~~~~~~~

====================================  ==============================  ======================================
target                                limit                           run 18
====================================  ==============================  ======================================
clock, SS, 15-year aging              1.35 GHz (740.7 ps)             setup +3.1 ps, hold +7.1 ps
hold at FF                            slack at least 0                +2.5 ps
throughput and latency                512 cycles a tile, 16 cycles    128 x 4 lanes, 15 cycles
data slew                             100 ps                          92.7 ps worst, at SS
clock slew at the registers           50 ps                           33.7 ps at TT
clock slew at every tree pin          50 ps                           48.1 ps worst, at SS
port register skew, gpu_clk           37.0 ps                         19.2 ps at SS
static IR drop                        3% per rail                     VDD 1.79%, VSS 1.87%
power, workload at TT                                                 175.3 mW
DRC, routing, LVS                     no fault                        none in the judged rules
outline                               75,816 um2, aspect 1.45-1.55    336.69 x 225.18 um, 1.495
cells                                 about 80,000 instances          84,387 synthesized, 134,582 placed
SLVT share                            at most 25%                     14.4%
scan                                  chains of at most 500 flops     60 chains, longest 479
coverage                              90% lines and branches          100%, 97.1%
mutants                               85% all, 70% control            30 of 30, 20 of 20
====================================  ==============================  ======================================

Open items of 1.2
~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and what was tried.

* Hold at FF is +2.5 ps, thin for a chip that times the block flat. A larger
  hold margin in the ECO lowered it (run 16), because the fill inputs that set
  it have little setup to give.
* The designed buffer trees on scan_en and test_mode deepened the clock tree
  with the new power grid and are not in the flow.
* The register copies for the wide selects are not in the RTL, for the same
  reason, so layout still adds about 50,000 cells to synthesis.
* Global routing ends 12 tracks over at one channel seam, and the first
  incremental route of the ECO 24 tracks on 14 edges; the router finishes
  with no fault. Three attempts on it did not reach zero (runs/congestion.rst).

The placed clock trunk and the timing models' pessimism, open in 1.1, are
closed. The sign-off command found five of its checks not applicable to this
block and ran none of them: frozen, antenna, rebuilt, levels and faults.

Release 1.1
-----------

Release 1.1 of TRU is commit d572c90. It holds the RTL at ``LANES = 4`` as
frozen at commit 1905396, its testbench and protocol models, the constraints of
the functional and shift modes, the synthesis, floorplan, power grid, scan,
placement, clock tree, routing and ECO scripts, the sign-off configuration with
the figures of its own layout, and the documents. The layout it builds is run 15
(runs/README.rst), and ``make views`` writes the hand-off views from it
(doc/integration.rst).

Against 1.0 it changes one thing in the layout: the routed ECO finishes the
clock tree (the specification's clock tree section). In each round it makes the
driver of any tree net with a pin over 45 ps at SS one size stronger, puts a
buffer halfway along an upper wire whose far loads see 10 ps more slew than its
driver, reads the constraints again so that the port budgets follow the changed
tree, and keeps 5 ps of setup in hold repair. On run 15 it made 57 tree cells
stronger and added 6 buffers. The RTL, the netlist and the layout up to routing
are those of 1.0.

Sign-off of 1.1
~~~~~~~~~~~~~~~

The sign-off command ran whole with ``--record`` on a build of commit 4b800dc
whose final DEF equals that of a clean clone, and wrote ``runs/signoff.csv``,
which commit d572c90 holds as the command wrote it. ``make signoff`` then ran
once from a clean checkout of commit d572c90 with an empty build folder. It
built run 15 from synthesis to GDS, ran the whole sign-off and then our own
checks. The sign-off command's summary::

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.005092 hold_slack_ns=0.002262 power_mw=175.31 synth_cells=84367
          die_area_um2=75816 die_aspect=1.4952 tile_throughput=512

The worst setup path at SS runs from ``quad_valid`` into the enable of the clock
gate ``u_reproject/u_counter_gate`` (+5.1 ps), and the worst hold path at FF
from ``u_window/g_capture[13].word[61]`` to ``u_window/footprint[829]`` (+2.3 ps).
runs/signoff_release.rst gives every check's line.

Our own checks on 1.1
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran our checks on run 15 after the sign-off command, and all
five pass.

====================================  =======  ============================================================
check                                 result   figures
====================================  =======  ============================================================
clock tree slew and layers            PASS     worst tree pin 48.3 ps at SS, 43.2 ps at FF, 44.3 ps at TT;
                                               all 973 upper clock nets on M6 and M7
aged timing, both modes, SS and FF    PASS     functional setup +11.2 ps at SS, hold +1.4 ps at FF
Vt mix                                PASS     SLVT 14.4% of 134,458 cells, utilization 69.8%
scan shift, every chain               PASS     60 chains, longest 479 flops
reset simulation, RTL and netlist     PASS     4,558 samples of the port handshakes, none unknown
====================================  =======  ============================================================

The hand-off views of run 15 were written and read back (runs/views.rst). Pins
agree in the LEF, DEF and GDS, the netlist view is proved equal to the RTL, and
the timing models lie within 13.5 ps of the block at 60 ports, always on the
pessimistic side.

After the release, our clock tree check was found to extract without the kit's
via resistances, which sign-off counts. Read with them, run 15 has two tree
pins over the 50 ps limit at SS (50.8 and 50.4 ps), so the clock tree line
above holds only for the extraction it was read on. Release 1.2 closes this
(runs/hold_margin.rst).

Figures of 1.1
~~~~~~~~~~~~~~

====================================  ==============================  ======================================
target                                limit                           run 15
====================================  ==============================  ======================================
clock, SS, 15-year aging              1.35 GHz (740.7 ps)             setup +5.1 ps, hold +9.6 ps
hold at FF                            slack at least 0                +2.3 ps
throughput and latency                512 cycles a tile, 16 cycles    128 x 4 lanes, 15 cycles
data slew                             100 ps                          91.4 ps worst, at SS
clock slew at the registers           50 ps                           32.1 ps at TT
clock slew at every tree pin          50 ps                           48.3 ps worst, at SS
port register skew, gpu_clk           37.0 ps                         17.1 ps at SS
static IR drop                        3% per rail                     VDD 1.79%, VSS 1.87%
power, workload at TT                                                 175.3 mW
DRC, routing, LVS                     no fault                        none in the judged rules
outline                               75,816 um2, aspect 1.45-1.55    336.69 x 225.18 um, 1.495
cells                                 about 80,000 instances          84,387 synthesized, 134,458 placed
SLVT share                            at most 25%                     14.4%
scan                                  chains of at most 500 flops     60 chains, longest 479
coverage                              90% lines and branches          100%, 97.1%
mutants                               85% all, 70% control            30 of 30, 20 of 20
====================================  ==============================  ======================================

Open items of 1.1
~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and what was tried.

* The plan's placed M6/M7 clock trunk missed in three attempts, and the tree
  builder's tree is used (the specification's clock tree section).
* The designed buffer trees on scan_en and test_mode deepened the clock tree
  with the new power grid and are not in the flow. Both nets are left to
  repair, and test_mode is repaired again after routing.
* The register copies for the wide selects are not in the RTL, for the same
  reason, so layout still adds about 50,000 cells to synthesis.
* Global routing ends 12 tracks over at one channel seam, and the first
  incremental route of the ECO 36 tracks on 24 edges; the router finishes
  with no fault. Three attempts on it did not reach zero (runs/congestion.rst).
* The timing model is up to 13.5 ps pessimistic for hold at some ports, for
  reasons not found.

The sign-off command found five of its checks not applicable to this block and
ran none of them: frozen, antenna, rebuilt, levels and faults.

Release 1.0
-----------

Release 1.0 of TRU is commit 42e3902. It holds the RTL at ``LANES = 4`` as
frozen at commit 1905396, its testbench and protocol models, the constraints of
the functional and shift modes, the synthesis, floorplan, power grid, scan,
placement, clock tree, routing and ECO scripts, the sign-off configuration, and
the documents. The layout it builds is run 14 (runs/README.rst), and
``make views`` writes the hand-off views from it (doc/integration.rst).

Sign-off of 1.0
~~~~~~~~~~~~~~~

``make signoff`` ran once from a clean checkout of commit 42e3902 with an empty
build folder. It built run 14 from synthesis to GDS, ran the whole sign-off and
then our own checks. The sign-off command's summary::

    SIGNOFF FAIL tru (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
          rebuilt, levels, faults
    fail listed: 14 figures are not in runs/signoff.csv (--record writes them)
    figures: setup_slack_ns=0.000165 hold_slack_ns=0.002741 power_mw=175.17 synth_cells=84367
          die_area_um2=75816 die_aspect=1.4952 tile_throughput=512

Every check passed but the record, which compares the run's figures with
``runs/signoff.csv``. That file held only the bench figures, since no earlier
run had recorded the layout's. The sign-off command then ran whole once more
on the same build with ``--record``, which wrote the layout's figures into
``runs/signoff.csv`` and ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures file is committed after commit 42e3902, as the command wrote it.
``make signoff`` then ran from a clean checkout of commit d94a9c7, which holds
the same scripts and the committed figures, with an empty build folder. It
built run 14 again and ended::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slack margins are thin: +0.17 ps of setup at SS and +2.74 ps of hold at FF.
The routed ECO's own reading on the kit's extraction was +0.4 ps and +3.7 ps.

Our own checks on 1.0
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran our checks on run 14 after the sign-off command. Four
pass and one fails.

====================================  =======  ============================================================
check                                 result   figures
====================================  =======  ============================================================
clock tree slew and layers            FAIL     29 tree pins over 50 ps at SS (worst 65.0 ps), 2 at FF and
                                               TT, and all 967 upper clock nets on M6 and M7
aged timing, both modes, SS and FF    PASS     functional setup +0.3 ps at SS, hold +1.5 ps at FF
Vt mix                                PASS     SLVT 14.4% of 134,236 cells, utilization 69.8%
scan shift, every chain               PASS     60 chains, longest 479 flops
reset simulation, RTL and netlist     PASS     4,558 samples of the port handshakes, none unknown
====================================  =======  ============================================================

The hand-off views of run 14 were written and read back (runs/views.rst). Pins
agree in the LEF, DEF and GDS, the netlist view is proved equal to the RTL, and
the timing models lie within 13.5 ps of the block at 60 ports, always on the
pessimistic side.

Figures of 1.0
~~~~~~~~~~~~~~

====================================  ==============================  ======================================
target                                limit                           run 14
====================================  ==============================  ======================================
clock, SS, 15-year aging              1.35 GHz (740.7 ps)             setup +0.17 ps, hold +9.6 ps
hold at FF                            slack at least 0                +2.74 ps
throughput and latency                512 cycles a tile, 16 cycles    128 x 4 lanes, 15 cycles
data slew                             100 ps                          91.4 ps worst, at SS
clock slew at the registers           50 ps                           33.7 ps at TT
clock slew at every tree pin          50 ps                           29 pins over 50 ps at SS (worst 65.0 ps), 2 at FF and TT
static IR drop                        3% per rail                     VDD 1.79%, VSS 1.87%
power, workload at TT                                                 175.2 mW
DRC, routing, LVS                     no fault                        none in the judged rules
outline                               75,816 um2, aspect 1.45-1.55    336.69 x 225.18 um, 1.495
cells                                 about 80,000 instances          84,387 synthesized, 134,236 placed
SLVT share                            at most 25%                     14.4%
scan                                  chains of at most 500 flops     60 chains, longest 479
coverage                              90% lines and branches          100%, 97.1%
mutants                               85% all, 70% control            30 of 30, 20 of 20
====================================  ==============================  ======================================

Open items of 1.0
~~~~~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and what was tried.

* Clock slew at every tree pin (our check): 29 pins over 50 ps at SS, worst
  65.0 ps, and 2 at FF and TT. Sign-off's own clock slew at the registers is
  33.7 ps. A tree priced on the extracted wire met the limit but cost 55 ps of
  latency and the setup that goes with it.
* The plan's placed M6/M7 clock trunk missed in three attempts, and the tree
  builder's tree is used (the specification's clock tree section).
* The designed buffer trees on scan_en and test_mode deepened the clock tree
  with the new power grid and are not in the flow. Both nets are left to
  repair, and test_mode is repaired again after routing.
* The register copies for the wide selects are not in the RTL, for the same
  reason, so layout still adds about 50,000 cells to synthesis.
* Global routing ends 12 tracks over at one channel seam (the router is
  clean). One attempt on it made it worse.
* The timing model is up to 13.5 ps pessimistic for hold at some ports, for
  reasons not found.

The sign-off command found five of its checks not applicable to this block and
ran none of them: frozen, antenna, rebuilt, levels and faults.

Rebuilding
----------

From a clean checkout with the tools of tools/README.rst installed::

    make signoff     # synthesis, layout to GDS, the whole sign-off, our checks
    make views       # the hand-off views into build/views
    make views-check # their read-back

``make ci`` is the shorter test that CI runs (about 20 minutes), and
``make lanes2`` runs the workload on a two-lane build.

Runs
====

Each row is one layout run of the block at full size. Setup is the worst slack at SS and hold at FF, with
the grade derates and the flow constraints, read on the routed wires through the kit's extraction rules
(``make route-checks``). A run that stopped earlier gives the figures of its last stage, on estimated
wires, and says so. Cells are standard cells without fill, taps and end caps, and area is that of cells
and macros together (the 20 macros take 30,516 um2 of it). The RTL column gives the first 12 hex digits
of the sha256 of the synthesis snapshot's ``sources.sha256``.

=====  ======================  =========  ========  =========  ==========  ====  =========  ==============  ==============
run    stage reached           setup WNS  TNS       hold WNS   overflow    DRC   cells      area            RTL
=====  ======================  =========  ========  =========  ==========  ====  =========  ==============  ==============
2      routed                  (a)        (a)       (a)        1,312       0                                earlier RTL
3      routed                                                                    172,239                    1108ebfae6a2
4      routed                                                                    153,108                    1108ebfae6a2
5      routed and filled       -63.0 ps   (b)       +4.9 ps    119         0     153,076    53,393 um2 72%  1108ebfae6a2
6      global route (c)        -1.6 ps    -2.8 ps   -2.0 ps    4           --    141,316    52,479 um2 70%  not kept (e)
7      routed                  (d)        (d)       (d)        6           0     137,859    52,347 um2 70%  5f6278b90adc
8      ECO on routed           (d)        (d)       (d)        6           0                                5f6278b90adc
9      ECO, routed and filled  +2.7 ps    0         +1.2 ps    6           0     132,579    52,045 um2 70%  5f6278b90adc
10     ECO, routed and filled  +4.8 ps    0         +1.6 ps    3           0     133,493    51,927 um2 70%  5f6278b90adc
11     ECO, routed and filled  +6.0 ps    0         +1.6 ps    3           0     133,493    51,927 um2 70%  5f6278b90adc
12     ECO, routed and filled  +6.0 ps    0         +3.1 ps    3           0     133,500    51,929 um2 70%  5f6278b90adc
13     ECO, routed and filled  +5.1 ps    0         +3.3 ps    8           0     133,112    52,068 um2 70%  5f6278b90adc
14     ECO, routed and filled  +0.4 ps    0         +3.7 ps    12          0     134,236    52,054 um2 70%  5f6278b90adc
15     ECO, routed and filled  +2.3 ps    0         +7.0 ps    12          0     134,458    52,074 um2 70%  5f6278b90adc
16     ECO, routed and filled  +0.2 ps    0         +4.6 ps    12          (f)   (f)        (f)             5f6278b90adc
17     ECO, routed and filled  -3.3 ps    (f)       +1.0 ps    12          (f)   (f)        (f)             5f6278b90adc
18     ECO, routed and filled  +1.9 ps    0         +2.2 ps    13 / 12     0     134,582    52,081 um2 70%  5f6278b90adc
19     ECO, routed and filled  +2.0 ps    0         +7.1 ps    98          0     123,741    51,193 um2 69%  49c1736d3f02
20     ECO, routed and filled  +5.7 ps    0         +7.1 ps    96 / 130    0     124,280    51,349 um2 69%  49c1736d3f02
21     ECO, routed and filled  +1.3 ps    0         +5.1 ps    11 / 23     0     127,766    51,587 um2 69%  49c1736d3f02
22     ECO, routed and filled  +1.7 ps    0         +7.0 ps    11 / 9      0     127,788    51,589 um2 69%  49c1736d3f02
23     ECO, routed and filled  +2.1 ps    0         +7.2 ps    17 / 17     0     131,841    52,451 um2 70%  49c1736d3f02
24     ECO, routed and filled  +7.4 ps    0         +7.0 ps    11 / 10     0     131,905    52,500 um2 70%  49c1736d3f02
25     ECO, routed and filled  +4.4 ps    0         +1.3 ps    19 / 16     0     131,872    52,328 um2 70%  c7d1728cb13e
26     ECO, routed and filled  +5.2 ps    0         +0.9 ps    14 / 14     0     131,817    52,362 um2 70%  c7d1728cb13e
m2     global route            --         --        --         23 / 17     --                               707a2447c553
27     ECO, routed and filled  +8.5 ps    0         +7.0 ps    24 / 22     0     129,035    52,127 um2 70%  707a2447c553
t1     ECO, routed and filled  +10.1 ps   0         -0.7 ps    27 / 26     0                                707a2447c553
28     ECO, routed and filled  +5.7 ps    0         +5.3 ps    24 / 22     0     129,082    52,130 um2 70%  707a2447c553
e1     ECO, routed and filled  +1.9 ps    0         +4.2 ps    53 / 53     0                                91dadf46ebdc
e2     ECO, routed and filled  +4.8 ps    0         -7.9 ps    53 / 53     0                                91dadf46ebdc
e3     ECO, routed and filled  +2.6 ps    0         +1.3 ps    53 / 53     0                                91dadf46ebdc
e4     ECO, routed and filled  -5.0 ps    (h)       +7.0 ps    53 / 53     0                                91dadf46ebdc
29     ECO, routed and filled  +4.8 ps    0         +6.9 ps    53 / 53     0     132,642    52,284 um2 70%  91dadf46ebdc
30     ECO, routed and filled  +4.9 ps    0         +0.8 ps    17 / 17     0                                fc3970267488
p1     ECO, routed and filled  +0.8 ps    0         +3.9 ps    25 / 47     0                                dfe48b0a2489
p2     ECO, routed and filled  +2.4 ps    0         +5.4 ps    25 / 47     0                                dfe48b0a2489
p4     ECO, routed and filled  -12.8 ps   (h)       -14.7 ps   25 / 47     0                                dfe48b0a2489
p5     ECO, routed and filled  +2.7 ps    0         +5.5 ps    25 / 47     0                                dfe48b0a2489
31     ECO, routed and filled  +2.7 ps    0         +6.6 ps    25 / 47     0     129,954    52,400 um2 70%  dfe48b0a2489
=====  ======================  =========  ========  =========  ==========  ====  =========  ==============  ==============

(a) Runs 2 to 4 were read in a session that loaded no wire parasitics (see (d)). Run 2 read +20.8 ps setup
and -22.9 ps hold there.

(b) Read again on run 5's saved database once the check loaded the extraction. The same session without
wires had read -15.2 ps setup and -15.2 ps hold, and the flow's own final report -63.0 ps.

(c) Global-route estimates, before the detailed route.

(d) The check extracted the wires but never gave them to the timer, which then timed every net without
wire parasitics (``STA-9772``). The figures of these runs are not comparable and are left out.

(e) The build folder's snapshot was taken again before run 7 and replaced that of run 6.

(g) Global routing reports its overflow at the end of the first route and again after the repairs on
the global routes, which is the route that detailed routing starts from. Runs 18, 20 and 21 give both
(first / after the repairs); the other runs give one figure, and which one was not recorded, except that
runs 19 and 20 gave the first route's. Run 22's second figure is read after the two more updates of the
routes that ``flow/route_overflow.tcl`` adds.

Run 14 is the layout of release 1.0 (commit 42e3902), built from an empty build folder by ``make
signoff``. Run 15 is run 14 with the clock-tree slew repair in the routed ECO (commit 4b800dc), and the
layout of release 1.1. The setup and hold of both are the routed ECO's own reading on the kit's
extraction, the same rules and corners as ``make route-checks``, which was not run on them separately.
Their global route is the same, and run 15's ECO read 36 tracks over on 24 edges in its first incremental
route, at the bank seams of channels A and B, before the router finished with no fault. The whole
sign-off of both is in ``signoff_release.rst``.

(f) Runs 16 and 17 were built in one work folder after run 15, and each was replaced by the next, so
only the ECO's last figures and sign-off's slack check of each were kept (runs/hold_margin.rst).

Runs 16 to 18 change only the routed ECO of run 15, whose routed database they share byte for byte. Run
16 raised the ECO's hold margin to 12 ps. From run 17 on, the ECO times on the open layout tool's
extraction with the kit's via resistances, as sign-off does, so the setup and hold of runs 17 and 18 are
read on sign-off's extraction, while those of earlier runs are read on the layout tool's. Run 18 is the
layout of release 1.2. Sign-off's slack check read setup +4.29, -3.52 and +3.12 ps and hold +2.05, -0.40
and +2.51 ps on runs 16, 17 and 18.

Runs 19 and 20 are the area and power recovery (``recovery.rst``): the macros' clock gates in the RTL, an
SLVT clock tree, setup repair without its buffering pass and a placed ``scan_en`` tree, and for run 20 the
chain ends near the mean clock arrival, stronger macro clock feeders and an ECO round that waits for data
slew. Their setup and hold are the routed ECO's reading on sign-off's extraction, and their cells those of
the whole sign-off run on each. Run 20 is the layout of release 1.3. Sign-off's slack check read setup
+1.1 and +6.9 ps and hold +7.1 and +6.5 ps on runs 19 and 20.

Run 21 takes global-route overflow back down (``congestion.rst``): the M5 straps of a pair stand half a
pitch apart, the macros around channel A stand 4.8 um below the core's north edge, the data inputs' hold
is repaired in a pass of its own, and the routed ECO's clock slew relays are SLVT. Its setup and hold are
the routed ECO's reading on sign-off's extraction, and its cells those of the whole sign-off run on it,
which read setup +0.03 ps at SS and hold +5.1 ps at FF. Run 21 is the layout of release 1.3.1. Overflow
is given in the form of note (g).

Run 22 is run 21 with two more updates of the global routes after the last repair, which take the
overflow after the repairs from 23 to 9 tracks, and with the routed ECO giving a clock gate whose enable
misses setup the SLVT cell (``congestion.rst``). Sign-off's slack check read setup +1.97 ps at SS and hold
+7.14 ps at FF. Run 22 is the layout of release 1.3.2.

Run 23's setup and hold are the routed ECO's last reading (``ECO after`` in its log), not a separate
route-check run. Run 23 is run 22's netlist and flow with 1,965 spare cells placed after the first global placement
(``spare_cells.rst``), a spare flop kept from ending a scan chain, and two mends of the routed ECO's clock
slew repair that the new placement needed (no stronger buffer behind a clock gate, one slew buffer for each
group of far loads). Sign-off's slack check read setup +0.1 ps at SS and hold +6.3 ps at FF, and its
global route ends 17 tracks over at the first route and after the repairs (``congestion.rst``, with trial
j1). Run 23 was the first layout of release 1.4 (commit 9b8a9b2), with the metal-only ECO of ``eco.rst``
as release 1.4.1. Run 24 replaces it: run 23's placement, spares and tree, with the power grid's stacks
from M5 to M8 built again with two rows of cuts before global routing, which reads 11 and 10 tracks over
(``congestion.rst``), and the timing ECO's smaller hold buffers on late paths and relay buffers behind a
clock gate. Run 24 is the layout of release 1.4, and release 1.4.1 is run 24 with the ECO of ``eco.rst``
(trial 8).

Runs 25 to 27 are the layouts of release 1.5's RTL (``release_1_5.rst``), from synthesis on. Their setup
and hold are the routed ECO's last reading, and their cells and area those of ``scripts/vt_mix.tcl`` on the
final DEF. Run 25
(the first fill-path change) left the macro clock feeds of the writeback's depth macros and of window bank
1's first two strips at 73.4 and 57.3 ps of slew, run 26 took relays every 90 um on those feeds and
sign-off read hold +0.7 ps at FF there, and run 27 (the repeat by row parity) read setup +7.8 ps at SS and
hold +7.1 ps at FF in sign-off's slack check, but failed sign-off's IR drop and port register skew. Trial m2
is run 27's netlist with the grid's stacks of two rows from the floorplan on, judged at global route and
not taken. Trial t1 moved the macro feeders at the tree and lost hold at the fill inputs. Run 28 is run
27's routed database with the routed ECO's new steps for both misses, and is the layout of release 1.5.

Run 29 is release 1.6's RTL (the turning strips) from synthesis on (``release_1_6.rst``). Trials e1 to e4 are
the routed ECO alone on its routed database, each a different version of ``flow/eco.tcl``, with the ECO's
last reading. In e1 (release 1.5's ECO) the port registers behind a tree buffer fed across window bank 3
ended 47.5 ps after their mean, e2 and e3 took different relay rules and lost hold or clock slew, and in e4
filter lane 3 missed setup (note (h)). Run 29 is the ECO that feeds that buffer from the level above
through a buffer on its side. Its setup and hold are the routed ECO's last reading, the same as ``make
route-checks`` read in CI's run, its cells and area those of ``scripts/vt_mix.tcl``, and it is the layout
of release 1.6. Sign-off's slack check read setup +4.3 ps at SS and hold +6.7 ps at FF.

Run 30 is release 1.7's band placement before the two-band wait at a column's first quad, from synthesis on,
set aside when that wait changed the RTL again; no sign-off ran on it. Run 31 is release 1.7's RTL from
synthesis on (``release_1_7.rst``). Trials p1 to p5 are the routed ECO alone on its routed database: p1 with
release 1.6's ECO, which sign-off read at -0.25 ps of setup on a fill input, p2 with the port path buffers
moved along a ladder of cells, which sign-off's IR check read at 3.15% on VSS, and p4 with every tree buffer
at channel B's west edge moved 10 um east. Trial p3, every tree buffer beside a macro moved, was stopped in
its first round. Trial p5 is p2 with the three tree buffers of the IR hot spot moved 6 um east, and run 31 is
p5 with the clock relays placed along an L of their wire and the macro tree relay's faster Vt; it is the
layout of release 1.7. Its setup and hold are the routed ECO's last reading, and its cells and area those of
``scripts/vt_mix.tcl``.

(h) Not recorded: the ECO session prints the worst slack alone.

Runs 3 to 18 share one netlist. The RTL snapshot of runs 7 to 12 was taken after edits for two lanes, and
gave the same netlist at ``LANES = 4`` byte for byte.

Records
-------

* ``first_placement.rst``: the first full netlist on the floorplan, before the RTL pipelining.
* ``first_route.rst``: runs 1 to 5, macro pin access, the clock tree and the first routed layout.
* ``cell_count.rst``: runs 6 to 12, the cell count, hold buffers, the ECO after routing and the macro
  clock groups.
* ``model.rst``: the protocol models.
* ``electrical.rst``: run 13, the slew of the test_mode net and of the clock tree at SS.
* ``congestion.rst``: where global routing overflows on run 14 and three attempts on it, run 20's
  overflow, its cause at the power straps, the trials and runs 21 and 22, run 23's regression and the
  stacks of run 24.
* ``clock_tree.rst``: the clock tree's slew and latency, four tree attempts and what the flow keeps.
* ``power_grid.rst``: the power grid's via stacks, the DRC they broke and the IR drop.
* ``slew.rst``: data slew at sign-off against the flow, the scan enable trees, slew repair after routing and the ECO margins.
* ``buffering.rst``: register copies for the wide selects, and the buffering they removed.
* ``views.rst``: the hand-off views of runs 13 to 15 and 18 and their read-back.
* ``signoff_run12.rst``: the whole sign-off run on run 12, what it failed and what followed.
* ``signoff_release.rst``: the whole sign-off runs of runs 14, 15 and 18, and the clean builds that made them.
* ``hold_margin.rst``: runs 16 to 18, hold at FF, the extraction that the flow and sign-off read, and the
  ECO's margins on sign-off's extraction.
* ``recovery.rst``: where the power, the cells and the wire of release 1.2 go, and the area and power recovery.
* ``spare_cells.rst``: the spare cells of release 1.4, their placement rule, population, distances and power.
* ``eco.rst``: the metal-only ECO of release 1.4.1, its trials, the spares it uses and its figures.
* ``release_1_5.rst``: runs 25 to 28, the fill path's change, the macro clock feeds, IR drop and port
  skew, and trials m2 and t1.
* ``release_1_6.rst``: the turning strips, run 29 and the routed ECO's trials e1 to e4.
* ``release_1_7.rst``: the strips by bands of rows, runs 30 and 31 and the routed ECO's trials p1 to p5.

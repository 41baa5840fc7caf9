Global-route overflow
=====================

Global routing of run 14 ends 12 tracks over on 12 gcell edges, each one track over, and the router then
finishes with no fault. All 12 edges lie in channel B at the seam of bank 3, where its two macro rows
meet (x 164.7 to 189.5 um, y 74.1 to 81.5 um)::

    Vertical congestion    capacity:29 usage:30   bbox = (164.73, 74.10) - ...
    Horizontal congestion  capacity:7  usage:8    bbox = (188.67, 76.95) - ...

Nine are vertical edges just south of the seam, and three horizontal edges lie against the west edge of
``u_bank3_strip1``, whose pins face the channel there. A bank's capture registers and strip select gather
about the middle of its four macros, which is the seam, and the vertical traffic between the northern
banks and the crossbar passes the same spot. The counts of the other layouts of this work:

=========================================  ==============  ==============================
layout                                     tracks over     where
=========================================  ==============  ==============================
run 13                                     8               channel B seam, macro pin edge
new power grid alone                       13              mostly M6 near (190, 87)
register copies alone                      38              channels A and B, M5 straps
slew work alone                            78              not read
run 14                                     12              channel B seam of bank 3
seam attempt (below)                       31              not read
=========================================  ==============  ==============================

Seam attempt. A partial placement blockage held each channel to half density for 10 um either side of
each bank's seam, 3 um clear of the macros (``create_blockage -max_density 50``), so that a bank's logic
would spread along its channel. It was judged at global route on run 14's scripts and netlist. The tree
and setup after the tree barely moved (318 to 340 ps, -20.7 ps), and the overflow rose to 31 tracks, so
it was not kept. A first form that reached the macros' edges failed the row check on the end caps.

Attempts 2 and 3
----------------

Both were judged at global route from run 14's scripts and netlist. The floorplan, placement and tree
databases of the runs before attempt 3 carry the same hashes as run 14's, so the layout up to the tree is
run 14's.

Attempt 2, the router's own passes. Run 14's global route stopped at the flow's default of 30 passes
against congestion while it was still taking overflow off (26, 19, 15, 15 and 13 tracks in the last five
passes). With 100 passes (``make grt GLOBAL_ROUTE_ARGS='-congestion_iterations 100
-congestion_report_iter_step 10 -verbose'``) the first route ended at 6 tracks, 5 of them on M6 and 1 on
M7, and stayed at 6 through the repairs. The six edges are the same spot in channel B (x 174 to 186 um,
y 74 to 77 um) and one at (176.1, 38.8). The layout routed from it, though, lost 17.3 ps of setup at SS
before the ECO (+3.7 to -13.6 ps, at the enable of the clock gate ``u_reproject/u_counter_gate``) and
the ECO's three rounds ended at -13.5 ps, so the setting was not kept.

Attempt 3, the placer's routability aim. The placer ends run 14 with its own estimate of the busiest 1%
of the die at 1.105 times its aim of 1.0 (``GPL-0047``). With the aim at 0.9
(``GLOBAL_PLACEMENT_ARGS=-routability_target_rc_metric 0.9``) and attempt 2's passes, it ended at 1.186
times the lower aim, and global route at 80 tracks over after the repairs (83 after the first route). Not
kept.

Cause read at the six edges of attempt 2. The congestion report names 170 nets at them. Of their drivers,
70 are slew and load repair buffers (``load_slew``), 58 setup repair buffers (``rebuffer``), 18 the read
outputs of bank 3's four macros, 8 other cells of the window, 10 cells of the crossbar and 6 clock tree
buffers. Of the 170 nets, 162 have every pin inside channel B (x 163 to 191 um), the other 8 span
at most 55.6 um east to west, and 96 span 20 um or more north to south. The crowding is the window's
own traffic in the channel and the buffer trees that repair grows on it, the buffering behind the wide
selects (the register copies of ``buffering.rst``, closed in ``recovery.rst``), not traffic passing
through.

=========================================  ==============  ==============================
layout, judged at global route             tracks over     where
=========================================  ==============  ==============================
run 14                                     12              channel B seam of bank 3
attempt 1, half density at the seams       31              not read
attempt 2, 100 router passes               6               channel B seam of bank 3
attempt 3, routability aim 0.9             80              not read
=========================================  ==============  ==============================

What stays open. Overflow stays in ``signoff/pending`` with run 14's 12 tracks, since the release
layouts keep run 14's settings up to global route. Run 15, whose ECO finishes the clock tree, has the same
global route, and the first incremental route of its ECO read 36 tracks over on 24 edges before the
router finished with no fault: 13 in one column of channel B at x 186 to 187 um (y 79 to 85 um, the seam
of bank 3 again), 6 more in channel B and 5 in channel A at x 77 to 83 um. The congestion maps of attempts 1 and 3 were not read. No attempt moved the
window's buffer trees, which is where the overflow comes from.

Release 1.3 (run 20) ends global routing at 96 tracks, most of them in the top rows over bank 0's macro
column, where the west strip's fill buffer and port registers reach channel A on M6, and at the south end
of channel B. The same netlist at eight placement densities gave 14 to 217 tracks (``recovery.rst``).

Release 1.3's overflow and run 21
---------------------------------

Two figures. The global route of a layout reports its overflow twice: at the end of the first route, and
again after the repairs that run on the global route's wires (slew, setup, hold, power), which is the
route that detailed routing starts from. The rows of ``README.rst`` gave run 18's second figure (12) and
run 20's first (96). Both, for each layout of this section:

===========================  ===========  ==============
layout                       first route  after repairs
===========================  ===========  ==============
run 18 (release 1.2)         13           12
run 20 (release 1.3)         96           130
run 21                       11           23
===========================  ===========  ==============

Where run 20 ran over. Of the 91 edges in run 20's report, 85 are horizontal, and 82 of those lie on a
gcell column that holds a pair of M5 power straps (the straps' columns and their east neighbours cover
27% of the die's width). About 50 of the 96 tracks are on one such column, x 46.7 to 47.3 um, y 182 to
225 um: the top of bank 0's west column, where horizontal capacity was 1 to 8 tracks an edge against
about 28 in the open. Each strap's stacks from the M2 rails take an M4 track at every other rail, and
its stacks to M8 take 0.6 um of M6 under each M8 strap of its net. The two straps of a pair stood
0.072 um apart, so both nets' stacks were in the same column, every 10.8 um across the die. Over a macro
only M6 crosses west to east, and there the stacks take about a quarter of M6 in that column.

What crosses there. Run 20's global route has 645 M6 routes across x = 47 um above the bottom edge of
bank 0's top macro (y 177 to 224 um), against about 730 M6 tracks in that height before the stacks.
Traced through their buffers to the driving register: 230 from ``u_fill/beat_data`` (the fill input
registers at the west edge, to fill buffer entries in channels A and B), 152 from
``u_reproject/input_quad`` (to ``sample_fields`` at the north end of channel B, about x 178, y 219 um),
84 from ``u_writeback/port_data`` (to the writeback), 81 from the window's write data, 42 clock nets and
the rest few each. The placer put those loads at the north end of channel B, so the buses run along
the top of the die.

Trials. Each was judged at global route from run 20's netlist, and routed with the ECO where its overflow
was low; all at the flow's placement density of 0.60 unless the row says otherwise. "North channel" puts
the macros below the north edge of the core, whose rows then get the soft blockage of a short row
stretch (``flow/macros.tcl``), so that M2 and M4 cross there as well.

=====  ==============================================  ===========  =============  ==================================
trial  change from run 20                              first route  after repairs  routed ECO, SS setup / FF hold
=====  ==============================================  ===========  =============  ==================================
t1     100 router passes against congestion            96           130            not routed: the router stopped on
                                                                                   its own where run 20's had
a1     north channel of 4.8 um over all four columns   118          173            not routed: the overflow moved to
                                                                                   the south end of channel B
a2     a1 at density 0.62                              16           16             stopped unfinished
b1     north channel over the pair of channel A        91           91             not routed: bank 3's east column
b2     b1 at density 0.62                              15           14             -3.5 ps / +2.5 ps
b3     north channel of 2.4 um over all four columns   106          223            not routed
c2     stacks to M8 cut to 4 rows                      19           55             not routed
c1     c2 and b1                                       19           17             -16.2 ps / -5.1 ps
c3     c1 at density 0.62                              48           37             not routed
d2     straps of a pair half a pitch apart             21           24             -14.8 ps / -19.4 ps
d1     d2 and b1                                       15           26             -1.4 ps / +2.3 ps
f1     d1, hold cells without the RVT delay cells      19           29             +1.0 ps / +6.3 ps
f2     d2, hold cells without the RVT delay cells      32           34             +1.9 ps / -16.7 ps
g1     d1, data inputs' hold in a pass of its own      11           23             +0.1 ps / +4.7 ps
g2     d2, data inputs' hold in a pass of its own      24           37             +1.9 ps / -19.8 ps
=====  ==============================================  ===========  =============  ==================================

The trials at density 0.62 were run to see whether a change held at another placement; the same netlist
without any change had given 175 tracks at 0.62 (``recovery.rst``). No setting was kept for its density.
Cutting the stacks to M8 to four rows (c1, c2) would have doubled their resistance, and c1's routed ECO
failed. Standing the straps of a pair apart (d2) leaves every stack and its resistance as it was.

Every routed ECO that failed, failed at the data inputs. d1 ended at -1.4 ps of setup at
``u_fill/beat_data[511]``, whose input took two RVT delay cells for hold (173.0 ps at SS for 61.9 ps at
FF); d2's ECO made hold worse round after round at ``u_writeback/port_data`` (-0.6, -6.8, -17.0 and
-19.4 ps at FF in its four rounds), and so did f2's and g2's on d2's placement, so neither hold change
mends that; the cause was not found. c1 failed at the fill inputs. f1 repaired all
hold without the RVT delay cells and closed, at 3,315 more cells than d1; g1 does that for the data
inputs alone (``flow/hold_repair.tcl``) and closed with 2,670 more hold cells than d1: the repair took
plain RVT buffers there, four BUFx4 on ``fill_data[511]`` for 173.7 ps at SS and 64.3 ps at FF.

Sign-off on the closest trials. The whole sign-off ran on f1 and failed one item: port register skew
at SS, ``u_writeback/port_data[43]`` clocked 39.4 ps after the mean arrival of 332.1 ps against the
37.0 ps allowed, with 69 of 1,473 port registers over. Its setup read +0.15 ps at SS (the ECO's +1.0 ps)
and hold +6.4 ps at FF, its power 129.3 mW and every other check passed. The port registers of the
writeback stand behind its port clock gate, whose registers were placed in two groups at the west edge,
about y 20 to 60 um and y 180 to 224 um, with the gate at y 144 um between them; the ECO's slew repair put
an LVT relay on the long branch to the southern group. g1, built again with the flow's default thread
count (its global route and ECO read the same), failed setup at SS by 0.07 ps, from ``quad_valid`` to the
enable of the clock gate ``u_reproject/u_counter_gate`` (the ECO had read +0.1 ps), and its run was
stopped there. That path has 97 ps of logic and loses the rest to the tree: the gate is clocked at
110 ps, the input's budget counts from a register clocked at 369 ps, and the gate's setup time is
66.7 ps. The mean register arrival at SS was 332 ps on these trials against 314 ps on run 20.

Run 21 is g1 with one more change: the routed ECO's clock slew relays are SLVT, as the tree's buffers
are, where they were LVT (``flow/eco.tcl``). It was built from run 20's netlist with the flow's default
thread count, with the same global route as g1, and the ECO ended at +1.3 ps of setup and +5.1 ps of
hold. The whole sign-off passed on it: port register skew 30.5 ps at SS, setup +0.03 ps at SS on the
path from ``quad_valid`` to ``u_reproject/u_counter_gate`` above, hold +5.1 ps at FF. It is the layout
of release 1.3.1.

On run 21 the straps apart and the north channel over channel A's pair took the top of bank 0 out of the
overflow. What is left is the seam of channel B's bank 3 (9 of the 23 edges after the repairs, vertical,
at y 78 to 79 um, as on runs 14 to 18), the south end of bank 3's east column (4) and single edges; 12 of
the 14 horizontal edges still lie on a strap's column. The first route's 11 tracks are fewer than run
18's 13, and the 23 after the repairs are more than run 18's 12, so the row stays in
``signoff/pending``.

Not done or not found:

* The setup slack of run 21 is +0.03 ps at SS, on a path that the tree sets (above); the mean register
  arrival rose from 314.3 ps (run 20) to 325.7 ps, and why it rose was not found.
* The ECO's hold at the data inputs of d2's placement grew worse with every round, with either hold
  change; the cause was not found. A likely part is that the port budgets count from a register chosen
  near the mean arrival each time the constraints are read again after a clock change, and that
  register's early arrival at FF can differ by tens of ps from the last one's; this was not measured.
* The trials marked not routed were judged on their global route alone, and a2 was stopped in its ECO.

Release 1.3.2 (run 22)
----------------------

Run 21's after-repair figure of 23 tracks, against 12 on run 18, left the row open as a regression. The
global-route log of run 21 shows where the figure comes from. The repairs at global route end with an
update of the routes (``global_route -end_incremental``) after each repair step, and the last one, after
power recovery, which changes no net, takes only three passes against the overflow::

    after the first route          11 tracks
    after slew and load repair     26 tracks
    after setup and hold repair    31 tracks
    after power recovery           23 tracks, three passes, overflow still falling

The same figure also depends on the route as a whole. We routed the saved global-route databases of runs 18
and 21 afresh, each in a session of its own with the flow's layers and clock-trunk rules, under three
timing set-ups. The counts differ by far more than the two layouts do, while the share of the die that
global routing fills beyond what detailed routing can take stays put, and is lower on run 21:

=====================================  =====================  =====================
route of every net, own session        run 18                 run 21
=====================================  =====================  =====================
SS and FF Liberty, flow constraints    10 tracks, 3.5%        18 tracks, 3.0%
SS Liberty, flow constraints           168 tracks, 3.3%       12 tracks, 3.1%
SS Liberty, clocks alone               14 tracks, 3.4%        17 tracks, 3.0%
=====================================  =====================  =====================

The percentage is the router's own figure of the die above 100% of what detailed routing can fill
(``GRT-9011``). Every edge over its adjusted capacity, in every route of this section, still had free
tracks (``GRT-9010``). The routes of this table were read for their overflow alone and not routed further.

Trials. Each starts from run 21's clock tree database (the same hash) and goes through the routed ECO.

=====  ==============================================  ===========  =============  ==================================
trial  change from run 21                              first route  after repairs  routed ECO, SS setup / FF hold
=====  ==============================================  ===========  =============  ==================================
h1     every net routed afresh after the repairs, in   11           23             +0.9 ps / +7.1 ps
       the same session
h2     two more updates after the last repair          11           9              -2.7 ps / +7.1 ps
h3     h2, and SLVT clock gates where an enable        11           9              +1.7 ps / +7.0 ps
       misses setup in the routed ECO
=====  ==============================================  ===========  =============  ==================================

h1's fresh route ended where the updates had. In h2 the two more updates took the overflow from 23 to 9
tracks, and two after them changed nothing (``flow/route_overflow.tcl`` runs four). h2's routed ECO then
ended at -2.7 ps on the path from ``quad_valid`` to the enable of ``u_reproject/u_counter_gate``, the path
that run 21 had passed at +0.03 ps. Every other end had at least +1.5 ps. The gate is clocked about 107 ps
into the tree, its enable comes from an input whose budget counts from the mean register arrival, and its
RVT ``ICGx1`` needs 57 to 67 ps of setup at SS. The SLVT cell of the same size and footprint needs about
20 ps less. The repair cannot choose it, because no clock gate is on its cell list, so in h3 the ECO gives
each gate whose enable has less than the repair's aim of 10 ps the SLVT cell (``flow/eco.tcl``). It
swapped ``u_reproject/u_counter_gate`` and ``u_reproject/u_config_bank1_gate`` in its second round.

h3 is run 22, the layout of release 1.3.2. The whole sign-off passed on it with setup +1.97 ps at SS, now
on a fill input (``fill_data[58]`` into ``u_fill/beat_data[58]``), and hold +7.14 ps at FF. Its 9 tracks
after the repairs lie on 9 edges, one track each. Three are vertical edges in channel B just south of
bank 3's seam (x 170 to 176 um, y 78 to 80 um), one a vertical edge in channel A at bank 2's seam (x 77 um,
y 78 um), and five are horizontal edges in channels A and B at y 23, 103, 105 and 206 um. The overflow row stays in ``signoff/pending``, because the limit allows no track
over, but both figures are now below release 1.2's (11 against 13, and 9 against 12).

Mean register arrival. Sign-off's mean ``gpu_clk`` arrival at SS rose from 314.3 ps on run 20 to 325.7 ps
on run 21 (326.7 ps on run 22). We read both layouts' clock trees from their saved databases. At the end
of the tree step, on the flow's estimated wires, run 21's registers were clocked earlier than run 20's, and
on the routed layout later. The trunks above the leaves have the same length on both, while the tree
builder made run 21's leaves fewer and wider, and their routed wire is a quarter longer:

=========================================  ==============  ==============
clock tree of gpu_clk and reg_clk          run 20          run 21
=========================================  ==============  ==============
mean register arrival, tree step, SS       341.2 ps        336.7 ps
mean register arrival, routed, SS          351.2 ps        363.9 ps
leaf nets                                  1,840           1,796
leaf nets' half perimeter, tree step       38.4 mm         46.4 mm
leaf nets' routed wire                     57.6 mm         71.6 mm
trunk nets' routed wire                    51.7 mm         52.6 mm
=========================================  ==============  ==============

Arrivals here are the mean over the 28,267 ``gpu_clk`` registers with the functional constraints and the
grade's late derates, on estimated wires at the tree step and on the views' SPEF once routed, so they
stand above sign-off's mean. The tree builder sizes its leaves on wires estimated on M5, while only the
trunks are held to M6 and M7 and the leaf nets take whatever signal layers the router gives them, so a
wider leaf can cost more once routed than the builder counted. That agrees with the direction of the
rise. The leaves' own delay was not timed apart from the rest of the tree, the layers of their wire were
not read, and why the builder chose wider leaves on run 21's placement was not found.

Trial i1 tested whether narrower leaves bring the tree earlier. It is run 22's placement with the sink
clusters of the tree limited to 20 um across (``-sink_clustering_max_diameter 20``), about run 20's mean
leaf span, taken through global route and the routed ECO. The tree builder then made 3,403 leaves, and
the extra level cost more than the shorter leaves saved:

=========================================  ==============  ==============
figure, after the routed ECO               run 22          trial i1
=========================================  ==============  ==============
mean register arrival, routed, SS          365.0 ps        388.0 ps
leaf nets, routed wire                     1,796, 71.6 mm  3,403, 44.5 mm
trunk nets, routed wire                    936, 52.7 mm    1,245, 69.2 mm
ECO setup at SS / hold at FF               +1.7 / +7.0 ps  +8.6 / +1.7 ps
global-route overflow, first / after       11 / 9          16 / 15
logic cells                                127,788         129,901
=========================================  ==============  ==============

The arrivals are read as in the table above, on each layout's ECO extraction. i1 is not kept: its hold
at FF is below release 1.2's 2.5 ps, and it has more cells and more overflow. Its setup gain comes with
the later tree, because the port budgets count from the mean register arrival.

Run 23, spare cells
-------------------

Run 23 is release 1.3.2's flow with 1,965 spare cells placed after the first global placement
(runs/spare_cells.rst). Its global route ends the first route 17 tracks over and, after the repairs and the
four updates of ``flow/route_overflow.tcl``, 17 tracks over (``GRT-9010``: 17 edges, all with free
tracks). Both figures are above release 1.2's 13 and 12, so the row in ``signoff/pending`` now stands for a
regression. The edges of the last congestion report lie at the seams of channel B's
banks 2 and 3 (x 170 to 192 um, y 76 to 82 um), where run 22 also ran over, in the crossbar field at
y 26 um, and at the top of channel B. The nearest spare cluster to the seams, ``l85``, sits 6 to 15 um from
them.

Trial j1 kept every cluster centre 6 um off the ends of the macros next to it (44 of 137 clusters moved),
on the idea that the clusters' pins add to the seams. It read 20 tracks at the first route and 20 after
the repairs, worse than run 23, so it was not kept. The figure's spread from one route to the next on the
same database (9 to 18 tracks on runs 18, 21 and 22, above) is as large as the change that the spares
bring.

========================  ===========  ==============
layout                    first route  after repairs
========================  ===========  ==============
run 18 (release 1.2)      13           12
run 22 (release 1.3.2)    11           9
run 23 (release 1.4)      17           17
trial j1                  20           20
========================  ===========  ==============

Release 1.4 (run 24): thinner stacks under the M8 straps
--------------------------------------------------------

Where run 23 ran over. Of the 17 edges of its first route, 16 are horizontal and 11 are on M6, and 11 of
the 16 lie in or next to a gcell that holds an M5 strap (the straps stand every 5.4 um, the gcells are
0.57 um wide). At every
crossing of a strap with an M8 strap of its net, the stack from M5 to M8 lands on M6 with a shape 0.6 um
tall and 0.054 um wide, eight rows of cuts, which takes nine M6 tracks at that gcell. Over a macro M6 is
the one layer that runs west to east, and four of the 17 edges lie there with a capacity of one track.
The grid is release 1.2's, and the spares moved the logic and its wires over it. A sample edge of run 23's first route, at (78.7, 102.6) um::

    VSS wire M6 79.353 102.78 79.407 103.38
    VSS via via6_7_120_1200_8_1_78_78 box 79.353 102.78 79.407 103.38

Two rows of cuts give a landing 0.13 um tall. The trials were judged at global route; the first three
start from run 23's scripts.

=====================================================  ===========  ==============  ==========================
layout                                                 first route  after repairs   timing after the ECO
=====================================================  ===========  ==============  ==========================
run 23                                                 17           17              +2.1 / +7.2 ps (session)
k1, 100 router passes in place of 30                   17           17              not routed
k2, placement resumed around the held spares           19           17              not routed
k3, stacks of 4 rows from the floorplan on             13           13              +4.1 / +4.3 ps (session)
m1, stacks of 2 rows from the floorplan on             6            3               +7.5 / +1.3 ps (session)
run 24, stacks of 2 rows from global routing on        11           10              +7.4 / +7.0 ps (session)
=====================================================  ===========  ==============  ==========================

Timing is setup at SS and hold at FF as the timing ECO's session reads them at its end. k1 changed nothing,
because the router stops once every edge over its derated capacity still has free tracks (``GRT-9010``),
which it reached after 26 passes either way. k2 resumed the global placement with the spares held, so
that their area entered the placer's density aim, and was not better. k3 and m1 build the grid with fewer
rows from the floorplan on. The placer then sees the freer M6 and moves the logic, and the tree and the
repairs follow it. m1 routed best, but sign-off read hold at FF at +0.2 ps (func, ``u_fill/beat_data``,
the fill inputs), where the port registers behind the fill's beat gate were clocked 52 ps after the mean
arrival, and its timing ECO could not add hold delay there within the setup margin.

Run 24 keeps run 23's placement, spares and tree (its DEF through the tree equals run 23's), and
``flow/route_prepare.tcl`` builds the grid again with two rows before global routing. The straps, rails,
vias below M5 and pins are the floorplan's. Its first route ends 11 tracks over and the repairs leave 10,
both under release 1.2's 13 and 12, so the regression is fixed. The ten edges of the last report are at
channel B's seam of banks 2 and 3 (x 165 to 190 um, y 75 to 79 um, six), in the crossbar field (y 20 and
27 um, two) and in channel A (x 76 to 79 um, two). The limit allows none, so the row in
``signoff/pending`` stays, with run 24's figures. The stacks of two rows carry the same current with four
times the resistance of a stack of eight, and sign-off's IR drop on run 24 is given in ``README.md``.


Clock tree slew and latency
===========================

Run 13 failed our clock-tree check with 22 tree pins over 50 ps at SS (worst 62.1 ps at
``clkbuf_4_2__f_u_window__11622_/A``), none at FF or TT, and one of 965 upper nets with short M5 pieces.
The tree builder had planned every one of those pins under 45 ps. This record covers why, two trees built
from run 13's placement (tree attempts 1 and 2), what they cost, and a fence for the fill buffer (tree
attempt 3). The flow keeps run 13's tree settings, for the reasons at the end.

Cause of the slew misses
------------------------

The builder prices the nets above the leaves by the layers they will be routed on, M6 and M7, at the
platform's 12 ohm and 0.15 to 0.18 fF per micron. The routed nets carry more. Over the 863 upper nets of
run 13 without the builder's spacing rule, a micron of half perimeter extracts at 20.6 ohm (the via
stacks down to the M1 pins count) and 0.159 fF, and the routed length is 1.09 times the half perimeter.
The worst net shows it::

    clknet_3_2_0_u_window__11622_  BUFx4 to one buffer 68 um away
        tree builder:  wire 9.0 fF,  slew at the driver 38.5 ps
        routed:        wire 15.0 fF, slew at the driver 57.8 ps, at the load 63.3 ps

Two kinds of net missed: upper nets of 100 to 180 um behind BUFx8 to BUFx12, where the wire sets the
slew, and small drivers (BUFx3, BUFx4) on 45 to 80 um, on branches that the builder slows down to
balance them.

A wider wire is no cure here. Eight upper nets of run 13 were routed again at twice the width and
spacing on M6 and M7 and extracted, and their resistance did not fall (``clknet_0_u_reproject__1208_``
went from 2,637 to 2,695 ohm), because the kit's extraction rules hold one width for each layer. Double
spacing does count: the 83 upper nets of run 13 that had the builder's rule extract at 0.146 fF per
micron of half perimeter against 0.159 for the others.

Cause of the latency
--------------------

The tree of run 13 has 300 to 321 ps of insertion delay (the builder's figure at SS, without derates).
Its depth comes from the clock gates whose registers spread over most of the die (placement estimate):

=========================================  ==========  ================  =================
clock gate                                 registers   spread            clock at the gate
=========================================  ==========  ================  =================
``u_crossbar/u_carry_gate``                1,486       174 x 211 um      150 ps
``u_window/u_footprint_stage_gate``        1,248       176 x 186 um      150 ps
``u_fill/g_entry[*].u_gate`` (16 gates)    520 each    220 x 194 um      132 to 158 ps
``u_reproject/u_counter_gate``             432         249 x 204 um      127 ps
=========================================  ==========  ================  =================

Each of these gates is reached after four levels and then drives a tree of its own across the die, four
or five levels more, and the builder delays every other branch to match (``CTS-0927`` in run 13: the
clock reaches a gate 208 ps before its last register). In tree attempt 1 a register next to the die center
(``u_window/macro_we[12]``) is reached through nine buffers within 25 um of each other.

This is also why the two tighter trees of ``electrical.rst`` lost setup. After the tree, the worst paths
end at clock-gate enables (``quad_valid`` to ``u_reproject/u_counter_gate/u_cell/ENA``, -20.5 ps in run
13). A gate's clock pin sits at the top of its branch, while the launching registers, and the port
budgets that count from the mean register arrival, sit at the bottom. Every picosecond that a tighter
slew adds below the gates is lost on every enable path, and the ECO, which resizes data cells a few at a
time, cannot move the gate's clock.

Attempts
--------

Tree attempts 1 and 2 gave M6 and M7 the extracted figures of run 13 (20.5 ohm and 0.158 fF for each
micron of Steiner length, over all 946 upper nets) before the tree is built, so the builder spaces and
sizes the upper levels for the wire they will get. Tree attempt 1 also puts the double-spacing rule on
every level above the leaves (``-apply_ndr full``), tree attempt 2 on the top half only, as before. The
leaf aim (40 ps) and the skew bound (30 ps) are unchanged. Both attempts give the same tree, since the
rule only changes the routing.

Other trees were judged after the tree and on global routes, without detailed routing:

=====================================================  ==============  ===============================
tree                                                   latency (SS)    upper pins over 50 ps, global
                                                                       route estimate
=====================================================  ==============  ===============================
run 13                                                 300 - 321 ps    103 (worst 65.9 ps)
run 13 and double spacing on every level               300 - 321 ps    49 (75.6 ps)
calibrated wire (tree attempts 1 and 2)                361 - 377 ps    23 (62.1 ps)
calibrated wire, leaves at 45 ps                       376 - 389 ps    11 (59.0 ps)
BUFx4f to BUFx24 SLVT only, 100 um between cells       314 - 352 ps    30 (61.2 ps)
run 13, drivers upsized to 49 ps on calibrated wire    raised          32 (68.7 ps)
run 13, tree cells swapped to SLVT afterwards          skew widened    35 (68.0 ps)
clock gates split into copies 100 um across            291 - 314 ps    not read
=====================================================  ==============  ===============================

The latency column is the builder's own (``CTS-0901``). Upsizing the drivers made the branches above them
slower, and swapping Vt sped up only the branches that the builder had padded, which widened the skew.
The builder's ``-clone_clock_gates`` made no copies. Splitting the gates by script did not shorten the
tree, and it needs the equivalence check to accept copied gates, so it was not routed. The global-route
estimate reads worse than the routed extraction (run 13: 103 pins there, 22 routed).

Results
-------

The routed columns are read on each final layout with one script and the flow's extraction, both corners
loaded. The latency rows give the earliest pin (a macro, clocked early on purpose) and the latest
register. The check rows are ``make clock-tree-check``, and slack after the ECO is ``make route-checks``.

==============================================  ================  ================  ================
figure                                          run 13            tree attempt 1    tree attempt 2
==============================================  ================  ================  ================
insertion delay, builder, SS                    300.3 - 321.2 ps  360.5 - 376.9 ps  360.5 - 376.9 ps
insertion delay, routed, SS                     170.4 - 388.6 ps  234.3 - 423.5 ps  233.9 - 445.0 ps
insertion delay, routed, FF                     111.0 - 241.9 ps  155.7 - 266.2 ps  156.5 - 274.8 ps
registers apart, derates included (CTS-0928)    94.9 ps           101.1 ps          101.1 ps
setup skew, report_clock_skew, SS / FF          257.4 / 158.1 ps  283.9 / 188.6 ps  283.1 / 185.5 ps
FF hold at the 4,776 macro inputs               +13.9 ps, 0 fail  +13.5 ps, 0 fail  +13.3 ps, 0 fail
hold cells (``hold*``)                          8,359             9,973             10,890
setup at SS / hold at FF after the ECO          +5.1 / +3.3 ps    +0.7 / +3.4 ps    -3.7 / +1.4 ps
clock pins over 50 ps, SS / FF / TT             22 / 0 / 0        0 / 0 / 0         5 / 0 / 0
worst clock pin at SS                           62.1 ps           48.9 ps           52.4 ps
worst clock pin, the flow's own timer           63.3 ps           56.2 ps           52.4 ps
upper nets off M6 and M7                        1 of 965          29 of 1,585       1 of 1,585
global-route overflow after repair              8 tracks          12 tracks         12 tracks
==============================================  ================  ================  ================

In tree attempt 1 the upper nets leave M6 and M7 only for jogs of about half a micron to M4 and M5,
most of them about a micron east of an M5 strap, where the power via stacks to M8 land on M6 and M7::

    clknet_5_1_0_u_reproject__1209_: 7 shapes away from its pins, such as M5 at (187.728 27.972);
        M5 at (187.200 27.972); M4 at (187.200 27.984)

With double spacing on the top half alone that fell back to one net, and five pins went over 50 ps, up
to 52.4 ps at ``clkbuf_leaf_2_u_reproject__1208_/A``.

What failed or was not checked
------------------------------

* The insertion delay went up, not down, by 35 to 60 ps, and the setup margin after the ECO fell from 5.1
  to 0.7 ps (tree attempt 1). Tree attempt 2, with the same tree, ended at -3.7 ps on the fill's input
  paths (``u_fill/beat_data``), so the margin is within the spread of two routings. The tree now meets
  slew by spending latency, which the gates that spread over the die make expensive. Copies of those
  gates near their registers did not shorten the tree, but they cut the time from a gate's clock to its
  last register from 208 ps to 170 ps (copies 100 um across) and 125 ps (60 um), which is what the enable
  paths pay. That is the next thing to try. It changes the netlist and was not tried through routing.
* Tree attempt 1 fails the layer rule on 29 upper nets. Neither attempt passes the whole clock-tree check.
* Our check and the flow's own timer disagree on the pin ``clkbuf_leaf_47_u_fill__10259_/A`` of tree
  attempt 1: 48.9 ps at SS by the check's extraction, 56.2 ps by the flow's (3 pins over 50 ps there).
  On run 13 the two read 62.1 and 63.3 ps. The cause was not found. The sign-off command's electrical
  group lists no clock-tree pin over the 50 ps clock limit at any corner or mode.
* That electrical group still fails on data pins, now 48 over 100 ps at SS (worst 211.6 ps at
  ``u_window/g_wdata[2].u_gate/u_cell/SE``, on ``test_mode``) against 33 (182 ps) on run 13. The cause
  was not traced. Slew repair is not part of this change, and nothing repairs slew after routing.
* A full disk stopped the functional-mode SS and FF sessions of the first check of tree attempt 1. The
  flow was run again with the same scripts, gave the same layout figures and ECO slack, and was checked
  again. The table gives that second run.
* Of the sign-off command only ``--only electrical,clocks`` ran, on tree attempt 1. Electrical finished
  in 11 minutes. The clocks group was stopped unfinished after 39 minutes, so its skew and clock-pin
  figures are not known. The aged-timing, scan-shift, reset, Vt-mix and equivalence checks were not run
  on either attempt.

Tree attempt 3: the fill buffer in the west band
------------------------------------------------

Of the gates in the table above, the 16 fill-entry gates hold the most registers between them (8,336
cells of the entries). On the integrated layout with the new power grid their cells spread from x = 14 um
to x = 178 um (5% and 95%), although the floorplan gives the fill buffer the band west of the window. An
inclusive region held the entries in that band, east of the port registers' band. It made things worse
on both netlists it was tried on. The band took the entries at a density that left the tree builder no
room near them, and the builder's tree came out with 91 to 95 ps of skew, 149 to 206 ps of slew at a
register and 164 to 183 ps between registers with the derates (``CTS-0928``). Global routing of one of
the two then overflowed on 173,000 gcell edges, and both runs were stopped.

Tree attempt 4: stronger tree cells on the routed layout
--------------------------------------------------------

Run 14's misses are of the two kinds found on run 13: small drivers on long upper nets, and wires whose
own resistance sets the slew. This attempt leaves the tree builder as it is and repairs the routed tree
on extracted wires, as part of the ECO (``flow/eco.tcl``). In each ECO round, before slew and timing
repair, the driver of every tree net with a pin over 45 ps at SS is made one size stronger (same function
and Vt, up to BUFx24, INVx13 and CKINVDCx20), and the tree is timed again, up to six steps. A net still
over whose far loads see 10 ps more slew than its driver's output gets a BUFx12f halfway to them, on M6
and M7 with the net's rule. Clock gates and the macros' clock feeders are left alone.

It was built five times on run 14's routed layout (the databases up to routing carry run 14's hashes),
each step adding to the one before:

* 4a: stronger cells only.
* 4b: with the halfway buffer, added only where the driver's own output was 10 ps under the aim.
* 4c: hold repair in the ECO keeps 5 ps of setup (its setup margin was 0).
* 4d: the constraints are read again after the tree changes, so that the port budgets follow the new
  mean register arrival, as they do after the tree is built.
* 4e: the halfway buffer wherever the wire costs 10 ps of slew. This is the flow's ECO since run 15.

==============================================  ==============  ==============  ==============  ==============  ==============
figure                                          run 14          4a              4c              4d              4e (run 15)
==============================================  ==============  ==============  ==============  ==============  ==============
tree cells made stronger / buffers added        0 / 0           57 / 0          58 / 5          57 / 5          57 / 6
clock pins over 50 ps, SS / FF / TT             29 / 2 / 2      3 / 2 / 2       2 / 2 / 2       2 / 2 / 2       0 / 0 / 0
worst clock pin at SS                           65.0 ps         63.4 ps         63.5 ps         63.5 ps         48.3 ps
upper nets off M6 and M7                        0 of 967        0 of 967        0 of 972        0 of 972        0 of 973
ECO end, the flow's timer: setup SS / hold FF   +0.4 / +3.7     -1.5 / +2.4     +4.8 / +2.0     +2.8 / +6.6     +2.3 / +7.0
our aged timing: setup SS / hold FF             +0.3 / +1.5     -1.9 / +1.5     -1.3 / +1.4     +10.6 / +1.4    +11.2 / +1.4
==============================================  ==============  ==============  ==============  ==============  ==============

Slacks are in ps. Run 4b ended the ECO at -1.4 ps of setup and +2.4 ps of hold; its clock-tree check was
stopped unfinished.

What it showed:

* Stronger drivers meet the limit wherever the driver was the cause. After 4a to 4d two pins were left,
  the loads of ``clknet_2_0_0_u_window__11624_``: an INVx13 whose own output is at 33.2 ps drives two
  tree inverters 83 um north on M7, and they see 63 ps. The flow's timer read the driver's output over
  35 ps, so 4b to 4d did not buffer that net; 4e does.
* The setup lost in 4a and 4c was on ports. In 4a the capture tree of the fill's beat registers became
  faster, and the ECO's hold repair, with a setup margin of 0, put a 108.7 ps delay cell on
  ``fill_data[48]``, which took its path from +30.5 ps of setup to -1.4 ps. In 4c the flow's timer read
  +4.8 ps but our aged check -1.3 ps, from ``scan_in`` into ``u_crossbar/carry_select[175]``: the ECO
  kept the port budgets of the tree as built, while our check and sign-off count them from the mean
  arrival of the tree as it stands. Reading the constraints again (4d) gave the ECO the same view, and
  setup at SS went to +10.6 ps in our check, the worst end moving to a scan input of
  ``u_writeback/transport_data``.
* Hold at FF stays at +1.4 ps in our check, on the same scan input of the window as in run 14.
* Of these checks only the clock-tree check and aged timing were run on the attempts. Run 15, the layout
  of 4e, went through the whole sign-off (runs/signoff_release.rst).

What the flow keeps
-------------------

Tree attempt 1 met the slew limit, but with 55 ps more latency it cost setup, which the integrated
layout (new power grid, scan enable trees and slew repair after routing) could not spare: with its
settings the ECO ended at -24.1 ps there, against -20.6 ps with run 13's settings. The flow therefore keeps
run 13's tree settings for the builder. Since run 15 the routed ECO finishes the tree as in attempt 4e,
which meets the slew and layer rules at every corner without the latency that attempt 1 spent.

The via resistances
-------------------

The figures above were read on the layout tool's extraction and, in our clock tree check, on the open
layout tool's extraction without via resistance. Sign-off extracts with the kit's resistance on every
cut, and the tree's upper nets reach M6 and M7 through many of them. Read with the via resistances, run
15's tree has two pins over the limit at SS (50.8 ps at ``clkbuf_3_0__f_u_window__11626_/A`` and
50.4 ps at ``clkbuf_leaf_5_u_window__11626_/A``), where the check had read 48.3 ps. Since run 18 the ECO
and our check both read sign-off's extraction, the ECO's aim is 47 ps, and the worst tree pin of run 18
is 48.1 ps at SS (``macro_group_1/A``), 44.1 ps at FF and 45.0 ps at TT (runs/hold_margin.rst).

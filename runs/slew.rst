Data slew and the ECO's margins
===============================

The sign-off run on run 13 met slack in every mode and corner but failed the electrical check on data
slew. At SS, 33 pins were over the 100 ps limit in both modes, at TT 15 and at FF one::

    fail slew/func/SS: 33 pins over; worst u_writeback/u_transport_gate/load_slew243990/A 0.1816 ns
    fail slew/func/FF: 1 pins over; worst load_slew260228/A 0.1055 ns

Our own timer had read 7 pins on the same layout (``electrical.rst``). This record finds why the two
differ, gives the scan enables a designed buffer tree, and repairs slew once more on extracted wires in
the routed ECO. It also measures how far the ECO's own slack is from sign-off's, which sets the ECO's
setup and hold margins.

Why sign-off read more pins
---------------------------

We read sign-off's pin list (``build/signoff/elec_base``, the seeded copy of run 13) and timed the same
layout in two sessions with the functional constraints: the open timer on sign-off's own extraction, and
the layout tool's timer on the flow's extraction.

==================================================  ========  ========  ==============================
pin                                                 sign-off  flow      net
==================================================  ========  ========  ==============================
``u_writeback/u_transport_gate/load_slew243990/A``  181.6 ps  22.8 ps   ``test_mode``, held at 0
``u_window/u_macro_stage_gate/u_cell/SE``           180.8 ps  16.0 ps   ``test_mode``, held at 0
``u_crossbar/_15787_/C``                            155.3 ps  157.9 ps  crossbar data
``rebuffer268106/Y``                                118.4 ps  118.8 ps  data, buffered by setup repair
``load_slew260228/A``                               113.0 ps  119.1 ps  fill buffer entry select
==================================================  ========  ========  ==============================

22 of the 33 pins lie on the ``test_mode`` net: the test enables of the clock gates and the buffers that
slew repair had put in front of them. ``test_mode`` is held at 0 by case analysis in the functional mode,
and the layout tool's timer gives a net under case analysis no transition, so it reads only the slew of
the wire from the last buffer (16 to 23 ps). Sign-off's timer propagates the transition through the held
net in both modes and reads the real edge of a 180 um chain of small buffers. Repair did buffer the net
(``-case_ports``), but on placement estimates and blind to its slew afterwards, and nothing after global
routing looked at it again. ``scan_en`` is left free in the flow's constraints and none of its pins was over.

The other 11 pins are ordinary data nets, on which the two timers agree to within 6 ps. Eight of them were
already over the limit at the end of global routing (``u_crossbar/_15787_/C`` at 147 ps,
``rebuffer268106/Y`` at 121 ps): setup repair ran after slew repair in that stage and slowed them again.
Two (``load_slew260228/A``, ``u_fill/rebuffer279220/A``) read under 60 ps at global routing and rose past
the limit once routed. The flow had no slew repair after routing.

An untimed clock behind a clock gate whose enable is held was also a candidate. Sign-off found a clock at
every one of the 28,365 register clock pins in the functional mode, the flow's check for unconstrained
endpoints passed on run 13, and none of the 33 pins is on a clock net, so this played no part.

Fix
---

Scan enable trees (``flow/design_repair.tcl``, ``flow/scan_stitch.tcl``)
  ``scan_en`` and ``test_mode`` each get a tree of placed buffers with dont_touch, so that later repair
  leaves them alone. The loads are halved along the longer side of their box until a group fits its
  budget, and each group gets a buffer at its centre. A group's load is counted as 0.7 fF a pin plus the
  kit's signal wire (0.17 fF/um) over 1.5 times the group's half perimeter. Leaf groups take at most
  24 pins, 16 fF and 40 um, which a BUFx4 drives. The levels above take at most 6 buffers, 30 fF and
  80 um, and from the fifth level up groups of four, with repeaters on every wire over 70 um. Every buffer
  starts as BUFx4 and is sized up while the slowest pin of its net reads over 70 ps on estimated wires,
  which leaves 30% of the limit for routing. ``scan_en`` (28,335 scan enables) gets its tree right after
  the chains are stitched: 2,832 buffers in 7 levels, slowest pin 69.8 ps estimated, against 2,201 buffers
  in 25 levels that repair had built. ``test_mode`` gets its tree at the start of global routing, because
  the clock tree builder moves the clock gates: in slew attempt 2 the test_mode leaf nets, built on the
  placement, spanned up to 296 um after the clock tree. It has 113 buffers in 6 levels for 103 loads,
  most of them repeaters, since the clock gates are spread over the whole die.

Slew margin before routing (``flow/config.mk``)
  ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 10% for the slew and load repair after placement and after global
  routing.

Slew repair on extracted wires (``flow/eco.tcl``)
  The routed ECO reads the extraction, frees ``test_mode`` and takes dont_touch off the trees, runs
  ``repair_design`` with a 5% margin, and puts the case analysis back before the setup and hold repair.
  Its new and changed nets are routed again with the others that the ECO touched. The ECO prints the data
  pins over the limit before and after, with ``test_mode`` freed.

Router shorts (``flow/eco.tcl``)
  In slew attempt 3 the router left one short on M4 (``u_window/_07791_`` and ``_07797_``), and extraction
  refuses a layout with a short. Routing the two nets again moved the short to a neighbour, so the ECO now
  takes the wires off every net with a pin within 3 um of a short in the router's report (1,296 nets) and
  routes them again before it starts. One round cleared it.

The ECO's margins
-----------------

The ECO repaired setup to 12 ps and hold to 3 ps, margins that had come from two misses of our aged timing
check. We compared the ECO's view of a layout (the flow's constraints with both corners in one session,
on the flow's extraction) with sign-off's extracted slack at sign-off's 50 worst endpoints of each mode
and corner, on run 13 and on two of the layouts below. A positive difference means that the flow reads
more slack than sign-off, so the ECO's margin must be at least the largest one.

=================  =====  ======  ===============  ===============  ====================  ========
layout             check  corner  sign-off worst   flow, same ends  flow - sign-off       mean
=================  =====  ======  ===============  ===============  ====================  ========
run 13             setup  SS      +4.33 ps         +5.08 ps         -0.1 to +13.1 ps      +2.5 ps
run 13             hold   FF      +2.04 ps         +3.30 ps         -0.4 to +2.7 ps       +1.4 ps
run 13             hold   SS      +9.14 ps         +5.18 ps         -5.1 to -2.0 ps       -3.8 ps
slew attempt 2     setup  SS      +18.39 ps        +14.02 ps        -9.7 to +4.9 ps       -5.4 ps
slew attempt 2     hold   FF      -2.53 ps         +3.01 ps         -0.3 to +6.9 ps       +3.0 ps
slew attempt 4     setup  SS      +6.36 ps         +7.06 ps         -11.8 to +1.0 ps      -4.0 ps
slew attempt 4     hold   FF      +3.92 ps         +6.70 ps         +1.4 to +7.0 ps       +2.7 ps
=================  =====  ======  ===============  ===============  ====================  ========

The figures are those of the functional mode. The 50 worst hold ends of the shift mode are the same
endpoints with the same slack at sign-off, so they give the same differences. Shift setup at 10 ns has
over 5 ns of slack at sign-off, and the flow times it at the gpu_clk period, so it sets no margin.

The largest setup difference is one clock gate enable in run 13 (``u_reproject/u_config_bank1_gate/
u_cell/ENA``, 14.3 ps at sign-off and 27.4 ps in the flow). Every other end is within 4.9 ps. The largest
hold differences sit on port registers and their scan inputs: the shaded return's
``u_writeback/port_data`` (6.2 to 6.9 ps, where sign-off missed by 2.5 ps in slew attempt 2), the fill's
``u_fill/beat_data`` (4.2 to 4.7 ps) and ``u_reproject/rd_addr[2]/SI`` (7.0 ps). Input delays count
from the mean clock arrival, which sign-off takes for each corner alone and the flow's session takes with
both corners loaded. The ECO then aimed at 14 ps for setup and 7 ps for hold. The hold margin cost 103
cells in slew attempt 4 (109 hold buffers against 6 at 3 ps). Since run 18 the ECO times on sign-off's
extraction, with the kit's via resistances that the layout tool's extraction leaves out and a gate's
inputs timed one by one. It then read sign-off's setup at the worst end within 0.3 ps on run 17 and
1.3 ps on run 18 (1.2 ps at the clock gate enable), on the safe side on run 18, and aims at 10 ps
(runs/hold_margin.rst).

Results
-------

Each attempt is a full run of ``make final THREADS=4`` on the netlist of run 13, except slew attempt 4,
which repeats only the ECO and finishing of slew attempt 3 with the new hold margin. Slack and slew are
sign-off's (``--only slack`` and ``--only electrical``) unless marked as the flow's. Cells are standard
cells without fill, taps and end caps, as in the runs table.

=====================================  ==============  ==============  ==============  ==============  ==============
figure                                 run 13          attempt 1       attempt 2       attempt 3       attempt 4
=====================================  ==============  ==============  ==============  ==============  ==============
data pins over 100 ps, SS              33 (181.6 ps)   1 (105.5 ps)    4 (119.4 ps)    0               0
data pins over 100 ps, TT / FF         15 / 1          0 / 0           0 / 0           0 / 0           0 / 0
setup WNS, SS                          +4.33 ps        not run         +18.39 ps       +5.10 ps        +6.36 ps
hold WNS (corner)                      +2.04 ps (FF)   not run         -2.53 ps (FF)   -2.10 ps (SS)   +3.93 ps (FF)
flow after the ECO: setup / hold       +5.1 / +3.3     -8.0 / -1.1     +13.9 / +3.0    +6.2 / +3.3     +7.1 / +6.4
flow after the ECO: pins over 100 ps                   1 (114.0 ps)    4 (123.9 ps)    0               0
gpu_clk tree latency (tree builder)    300 to 321 ps   334 to 349 ps   321 to 344 ps   321 to 341 ps   321 to 341 ps
global route overflow (tracks)         8                               68              78              78
cells                                  133,112         134,537         134,843         134,330         134,433
=====================================  ==============  ==============  ==============  ==============  ==============

Attempt 1 built both trees on the global placement with larger leaves (up to 40 pins and 24 fF, sized to
60 ps), and the ECO still aimed at 12 and 3 ps (at 14 and 3 ps it gave the same result). Most leaves grew
to BUFx8, and the clock tree came out with one level more (3,341 buffers against 2,656) and about 30 ps
more latency. Input delays count from the mean clock arrival, so input paths lost the same amount, and an
input to a clock gate enable near the root (``quad_valid`` to ``u_reproject/u_counter_gate/u_cell/ENA``)
ended at -8.0 ps. A run with the slew margin at 0 and the same trees gave the same clock tree, so the
margin was not the cause. Attempt 2 used the smaller leaves above and got the clock tree back to 2,668 buffers,
but its test_mode tree still stood on the placement. One test enable of a moved clock gate and three pins
of slew buffers that the ECO had added to the tree nets were over the limit. Attempt 3 built the
test_mode tree after the clock tree and cleared slew, and attempt 4 added the 7 ps hold margin.

The lines of sign-off's report on attempt 4::

    PASS  slack        42 of 42 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.006361 hold_slack_ns=0.003925
    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row tru:electrical:slew/*: remove the row

On attempt 4 our own checks passed too: ``make aged-timing`` (worst gpu_clk setup +15.4 ps at SS, hold
+3.6 ps at SS and +3.9 ps at FF), ``make scan-shift`` (every chain) and the routed checks with the ECO's
DRC report (+7.1 ps setup, +6.4 ps hold, no router fault).

What failed or was not checked
------------------------------

* Global routing now ends 78 tracks over on 78 gcell edges, against 8 in run 13. The scan_en tree, with
  more buffers than the one repair built, is the likely cause, but we have not read the congestion map
  yet. The router then left one short, which the ECO mends (see above).
* The gpu_clk tree is still about 20 ps longer than in run 13 (321 to 341 ps). Its cause is not found.
* ``make route-checks CHECK_STAGE=6_final`` reads the router's own DRC report by default, which still
  lists the short that the ECO mended, and fails on it. With the ECO's report
  (``CHECK_DRC_REPORT=.../5_eco_drc.rpt``, empty) it passes.
* The pending row ``tru:electrical:slew/*`` no longer fails and must be removed: sign-off fails the
  electrical check on attempts 3 and 4 for that reason alone.
* The 50-path comparison covers three layouts. The port-path hold difference (7.0 ps) sits right at the
  new margin.
* The whole sign-off run was not made.

With the new power grid
-----------------------

Built together with the new power grid (``power_grid.rst``), the scan enable trees cost the clock tree
about 40 ps of latency again, as in slew attempt 1, and setup after the ECO failed. Without the trees, and
without the 10% margins, the tree came back to run 13's depth:

===========================================  ===============  ===============  ===================
grid with                                    tree latency     registers        setup / hold after
                                             at SS            apart (0928)     the ECO (flow)
===========================================  ===============  ===============  ===================
the trees and the 10% margins                355.9-381.2 ps   108.8 ps         -20.6 / -1.5 ps
the 10% margins only                         318.3-333.6 ps   92.7 ps          -2.2 / +0.9 ps
neither                                      320.7-339.5 ps   96.4 ps          -1.0 / +3.7 ps
neither, the ECO in up to three rounds       320.7-339.5 ps   96.4 ps          +0.4 / +3.7 ps
===========================================  ===============  ===============  ===================

On the third of these sign-off read no pin over the slew limit at any corner, and setup -0.06 ps at
SS on one end (``fill_data[309]`` to ``u_fill/beat_data[309]``) with hold +2.7 ps at FF. The routed
ECO now repeats its round (repair on the extraction, routing of the touched nets, extraction) while the
flow reads less than 3 ps of setup or hold, up to three rounds. The worst ends are the fill's input
registers, whose input paths carry up to 210 ps of hold delay cells at SS, so setup and hold meet there
within a few ps of each other.

The flow keeps slew repair after routing with ``test_mode`` freed, and leaves the scan enables to slew
and load repair as before. The designed trees are open in ``signoff/pending``.

Later (``recovery.rst``) ``scan_en`` got a placed tree again, with leaves of up to 48 pins, and the clock
tree, now built of SLVT buffers from a given list, kept its depth (295 to 319 ps at SS on run 20).
``test_mode`` is still left to repair.

Hold margin at FF and the parasitics behind it (runs 16 to 18)
==============================================================

Run 15 passes sign-off with +2.26 ps of hold at FF. A chip that times TRU flat
can read hold inside a block a few ps worse than the block alone (the sign-off
tool's closing notes, ASAP7 at size, give 4 to 6 ps), so we tried to leave
about 5 ps at sign-off. All three runs start from run 15's routed database,
which a fresh build reproduced byte for byte, and change only the routed ECO.

Run 16: a larger hold margin
----------------------------

The ECO's hold margin went from 7 to 12 ps, and a round was repeated while hold
stayed more than 3 ps under the margin. Hold repair then inserted 1,193 delay
cells in the first round instead of 245, and 3,376 nets were routed again. The
flow read setup +0.2 ps and hold +4.6 ps at the end, and sign-off's slack check
(``--only slack`` on the final layout) read::

    figures: period_ns=0.7407 setup_slack_ns=0.004291 hold_slack_ns=0.00205

So hold at FF fell from +2.26 to +2.05 ps and setup from +5.09 to +4.29 ps. The
worst hold end at sign-off is a fill input, and the flow had read that same path
at +4.6 ps, so the margin never reached it.

Why the flow reads hold better than sign-off
--------------------------------------------

The path from ``fill_data[56]`` into ``u_fill/beat_data[56]`` at FF, from the
flow's ECO session and from sign-off's report:

==========================================  ==========  ===========
item                                         flow        sign-off
==========================================  ==========  ===========
reference register's clock (input delay)     187.0 ps    189.9 ps
data path, three cells                       68.2 ps     67.7 ps
capture register's clock                     234.9 ps    239.8 ps
slack                                        +4.6 ps     +2.0 ps
==========================================  ==========  ===========

The clock tree arrives 3 to 5 ps later at sign-off. Sign-off extracts with the
kit's via resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8 and V9). The layout tool's extraction takes no via resistance
from the rules and ignores one set on the technology (its SPEF came out
identical with and without), and the tree's nets climb to M6 and M7 through
many cuts. Our own aged timing check extracted in the open layout tool without
the via resistances too and read +4.94 ps on run 16. With them set it reads
+2.0497 ps, which is sign-off's figure to the digit, so that is the whole
difference on this path.

Run 17: the ECO on sign-off's parasitics
----------------------------------------

The ECO wrote a DEF after each round, had the open layout tool extract it with
the via resistances as sign-off does, and timed on that SPEF. It also timed a
gate's inputs that carry one signal one by one, as sign-off's timer does. The
margins stayed those of run 15 (14 ps setup, 7 ps hold).

=================  ================  ================
ECO step            setup at SS       hold at FF
=================  ================  ================
before              -7.7 ps           -3.0 ps
round 1             +3.5 ps           -2.1 ps
round 2             -3.3 ps           +0.7 ps
round 3             -3.3 ps           +1.0 ps
=================  ================  ================

Each round's routing of the touched nets took back what the repair gained, so
three rounds did not converge. (The figures before the first round are read
with the constraints that the previous final stage left, see run 18.) Sign-off's slack check
read setup -3.52 ps at ``u_fill/g_entry[5].data[71]`` (the flow -3.29 ps), on
the path from ``scan_in[5]`` through three delay cells that hold repair had put
there at 5 ps of setup, and hold -0.40 ps at a fill input (the flow +1.0 ps).
So the flow now reads sign-off's setup within 0.3 ps, and hold at the ports
within 1.4 ps, because a port's input delay counts from the mean clock arrival,
which sign-off takes at each corner alone.

Run 18: margins for sign-off's extraction
-----------------------------------------

Run 18 keeps run 17's extraction and sets the margins again for it. The repair
margins of run 15 allowed for the difference between the two extractions, and
what is left is the routing of the touched nets, which took 8.8 ps of setup on
the ``scan_in[5]`` path. Setup repair therefore aims at 10 ps, hold repair keeps
10 ps of setup on every path that it delays, the clock-slew aim rises from 45 to
47 ps because the clock tree check now reads the same extraction, and the ECO
may take four rounds.

=================  ================  ================
ECO step            setup at SS       hold at FF
=================  ================  ================
before              +4.1 ps           -3.4 ps
round 1             +2.1 ps           -2.1 ps
round 2             +1.9 ps           +2.2 ps
round 3             +1.9 ps           +2.2 ps
round 4             +1.9 ps           +2.2 ps
=================  ================  ================

The figures before the first round are those of a clean build. In a build where ``make final`` had run
before, the ECO starts from the constraints that the last final stage wrote, and read -4.9 and -1.8 ps of
setup there, while the rounds, which read the constraints again once the tree changes, ended the same
and the routed layout came out byte for byte the same. Round 4 found nothing left that it could repair. The flow's worst setup end is a scan link into
``u_crossbar/tap_records[580]`` (+1.9 ps) and its worst hold end the fill
input into ``u_fill/beat_data[56]`` (+2.2 ps), and the repair reports both as
beyond its reach (RSZ-0062, RSZ-0064). The fill inputs are limited from both
sides: their registers are clocked about 50 ps after the mean arrival at FF, so
hold wants delay cells, and those cells cost about three times as much at SS,
where the fill inputs have little setup to spare (+5.5 ps at
``u_fill/beat_data[343]`` on run 17). Sign-off's slack check
on run 18 read::

    figures: period_ns=0.7407 setup_slack_ns=0.003122 hold_slack_ns=0.00251

=====================================  ===========  ===========  ===========
figure                                  run 15       run 16       run 18
=====================================  ===========  ===========  ===========
sign-off setup at SS                    +5.09 ps     +4.29 ps     +3.12 ps
sign-off hold at FF                     +2.26 ps     +2.05 ps     +2.51 ps
clock tree, worst pin at SS (a)         50.8 ps      not read     48.1 ps
flow's setup and hold after the ECO     +2.3, +7.0   +0.2, +4.6   +1.9, +2.2
=====================================  ===========  ===========  ===========

(a) Our clock tree check with the kit's via resistances. Without them it had
read 48.3 ps on run 15.

Outcome
-------

Run 18 is kept. The flow's ECO now times on sign-off's extraction, our own
checks and the hand-off views extract with the kit's via resistances
(``scripts/cut_resistance.tcl``, ``scripts/extract.tcl``), and the clock tree
meets the 50 ps limit on that extraction, which run 15's tree missed by 0.8 ps
at two pins. Hold at FF stays thin at +2.51 ps. The fill inputs set it, and a
larger margin cannot raise it without breaking their setup, so it stands in
``signoff/pending`` with what was tried. The routed-design checks that CI runs
(``make route-checks``) read the same extraction since commit 86edcd6, through the procedure that the
ECO uses (``flow/open_extract.tcl``). It refuses a SPEF that leaves a loaded driver without parasitics.
Given a SPEF cut off after 99,999 nets of run 18, it stopped with 42,554 loaded drivers unannotated. The
reading of the platform's via resistances (``scripts/cut_resistance.tcl``) stopped on an RC settings file
without V8 and on a missing one, and read V1 to V9 as 17.2, 17.2, 17.2, 11.8, 11.8, 8.2, 8.2, 6.3 and
6.3 ohm from the platform's own, the values of sign-off's extraction.

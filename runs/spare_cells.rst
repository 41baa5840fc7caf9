Spare cells (release 1.4)
=========================

Release 1.4 carries spare cells so that a functional fix found after the base layers are made can go in by
the metal and via layers alone. The figures below are from run 24, the layout of release 1.4, whose
placement, spares and clock tree are those of run 23 (the first layout with spares), read with
``make spare-report`` (``scripts/spare_dump.tcl`` and ``scripts/spare_report.py``), which also draws
``spare_cells.png``.

Placement rule
--------------

``flow/spare_cells.tcl`` places the spares right after the first global placement, before scan stitching.
The core is cut into bins of 24 um, and each bin that holds at least 30 logic cells gets a cluster at the
centre of those cells. Then, while any logic cell lies more than 24 um (Manhattan) from every cluster, the
farthest such cell gets a cluster of its own. On runs 23 and 24 that gave 137 logic clusters, 104 from the bins and
33 for reach. Detailed placement legalizes each cluster's row in its neighbourhood.

Each logic cluster holds what a small fix needs:

=====================  ================================================================
cell                   use
=====================  ================================================================
SDFHx1 (RVT)           the design's scan flop, on an ungated leaf and in a scan chain
NAND2x1, NOR2x1        two-input gates
INVx1 (two)            inverters
AO21x1, OA21x2         AND-OR and OR-AND, also an AND2 or OR2 with a tied input
XOR2x1                 exclusive OR
BUFx2, BUFx4           the BUFx4 drives the 24 to 48 um to a neighbouring cluster
TIEHI, TIELO           the cluster's own ties
=====================  ================================================================

Port bands get clusters of their own, every 20 um along the west and the east band, inside the port
registers' regions: two scan flops and four BUFx2 for hold delay, with a NAND2, a NOR2, two inverters, an
AO21, an OA21 and the ties. A new port path needs a register near the mean clock arrival and hold delay at
FF, and metal can add neither. Each reserved quad input (``quad_data[303:292]``) has a BUFx2 at its pin,
where every other input has its input buffer, with one TIELO for the twelve.

Every spare input is tied low through its cluster's TIELO, and every output is left open. The gates, the
ties and the tie nets are dont_touch from the start, so no repair or resize changes them. The flops stay
free until the clock tree is built, because a flop kept from change stops the tree builder. Their clock
pins join the ungated root net, so the tree builder puts them on ungated leaves, scan stitching puts them in
the chains, and ``flow/clock_repair.tcl`` makes them dont_touch once the chains are reordered. A spare flop
never ends a chain, since its output toward scan_out could no longer be buffered (the first run of release
1.4 read 506 ps of slew at ``scan_out[57]`` from a spare flop). The chains keep 60, longest 483 flops.

Population
----------

======================  =====  ==========
cell                    count  area (um2)
======================  =====  ==========
SDFHx1                    181        66.0
NAND2x1                   159        13.9
NOR2x1                    159        13.9
INVx1                     318        13.9
AO21x1                    159        13.9
OA21x2                    159        16.2
XOR2x1                    137        24.0
BUFx2                     237        17.3
BUFx4                     137        14.0
TIEHIx1                   159         6.9
TIELOx1                   160         7.0
total                   1,965       207.0
======================  =====  ==========

The 1,965 spares are 1.51% of the 129,878 other placed cells (taps and fill aside) and take 0.96% of their
area. Repair resized three spare flops before the tree was built, two to LVT and one to SLVT.

=============================  ========  =====  ====  ====  ===  ====  ====  ====  =====  =====
region                         clusters  flops  NAND  NOR2  INV  AO21  OA21  XOR2  BUFx2  BUFx4
=============================  ========  =====  ====  ====  ===  ====  ====  ====  =====  =====
fill strip                           46     46    46    46   92    46    46    46     46     46
channel A                            13     13    13    13   26    13    13    13     13     13
channel B                            14     14    14    14   28    14    14    14     14     14
crossbar and filter field            32     32    32    32   64    32    32    32     32     32
tests and rate select                 8      8     8     8   16     8     8     8      8      8
writeback strip                      22     22    22    22   44    22    22    22     22     22
register port and front end           2      2     2     2    4     2     2     2      2      2
west port band                       11     22    11    11   22    11    11     0     44      0
east port band                       11     22    11    11   22    11    11     0     44      0
reserved quad inputs                  1      0     0     0    0     0     0     0     12      0
=============================  ========  =====  ====  ====  ===  ====  ====  ====  =====  =====

A logic cluster's region is the unit that holds most logic cells within 24 um of it. The front end's
registers sit in the west port band and along the south edge, among clusters that the fill strip and
the writeback strip outnumber, so only two clusters count as its own; the distances below are what
serves it.

Distance
--------

Farthest logic cell of each unit from the nearest spare of each kind, in um (Manhattan), on run 24:

=============================  ====  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====
unit                           flop  NAND2  NOR2   INV  AO21  OA21  XOR2  BUFx2  BUFx4  TIEHI  TIELO
=============================  ====  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====
fill strip                     26.9   22.4  22.8  23.0  23.4  23.4  23.8   22.8   23.9   23.2   25.6
channel A                      26.1   23.5  24.1  23.7  24.1  24.5  25.1   24.8   24.7   23.9   24.9
channel B                      24.8   22.7  21.4  20.5  21.4  20.8  21.1   20.6   21.6   22.1   22.5
crossbar and filter field      25.8   23.1  22.8  22.8  23.2  22.7  23.2   22.5   23.0   24.5   24.5
tests and rate select          22.4   21.0  21.3  20.7  20.8  21.2  20.4   22.3   21.3   21.7   20.8
writeback strip                30.9   29.9  30.2  29.5  30.1  30.6  31.4   27.6   30.8   25.7   26.5
register port and front end    26.6   27.6  29.0  27.6  28.3  29.3  27.2   28.8   27.9   25.5   27.7
repair and clock cells         40.0   38.4  39.0  38.5  38.3  37.9  39.1   38.7   38.6   40.1   40.9
=============================  ====  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====

The rule holds every cell of the first placement within 24 um of a cluster. On the final layout the unit
cells lie up to 31.5 um away (the writeback strip, whose cells spread after the rule was applied), and the
buffers that repair and the clock tree added later up to 40.9 um.

Clock arrival
-------------

The spare flops join the ungated leaves of the tree, which run 24 keeps from run 23. Sign-off's clocks
check, which counts port registers alone against their own mean, reads port register skew of 19.9 ps at SS (mean arrival 331.8 ps)
on run 24, against the 37.0 ps allowed (run 22: 30.7 ps, mean 326.7 ps). ``scripts/clock_arrival.tcl``
reads every scan flop's clock arrival at SS with the functional constraints. On run 24 it gives 28,516
flops with a mean of 235.2 ps and a standard deviation of 14.3 ps (49.9 to 264.0 ps), and the 181 spare
flops a mean of 230.9 ps (203.2 to 252.7 ps, standard deviation 10.4 ps), close to the mean of all. The
same script on run 23's DEF now gives the same figures. The 370.2 ps that this record gave for run 23 came
from a session whose setup was not kept, and it does not agree with the script as committed, so it is
withdrawn. The script's arrivals at SS are about a quarter below sign-off's: it reads 223.6 ps at the
clock pin of ``u_reproject/column_tiles_seen[2]`` on run 24, where sign-off's report of a run with the same
tree gave 296.3 ps. Only its spread and the spares' place in it are used here.

The ``scan_en`` tree is kept from repair, so the routed ECO cannot mend a slew there. Sign-off's
electrical check on run 24 gives its worst pin, ``scan_en_tree_4_0_repeat5/A``, as the block's worst at
TT (78.3 ps) and FF (75.7 ps), under the 100 ps limit. At SS it lists only the block's worst pin (91.5 ps,
the output of a window gate), so the tree's own worst pin at SS was not read.

Power
-----

Read at TT in functional mode without wire parasitics (``scripts/spare_power.tcl``), the 181 spare flops'
clock pins take 0.37 mW and all spares leak 0.26 uW. The timer also gives the tied gates 0.16 mW at its
default toggle rate, which their tied inputs never reach. Power on release 1.4 as a whole is in the README.

Picture
-------

.. image:: spare_cells.png

Spare cells in white over the units: front end and register port green, fill strip yellow, window
channels cyan, crossbar and filters magenta, tests and rate select dark green, writeback purple, macros
in grey outline.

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

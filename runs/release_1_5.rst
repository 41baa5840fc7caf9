Release 1.5: the fill path, runs 25 to 27
=========================================

Release 1.5 takes release 1.4.1's history invalid bit into the RTL and mends the fill path, so the layout
is made again from synthesis. The metal-only ECO of release 1.4.1 is retired with it (commit 77b5a76).

The fill path
-------------

With every source always valid the quad stream stalled whenever the window reads stayed on one strip. A
fill beat is written only in a cycle in which its strip is not read, and at full rate the fill brings
exactly one beat per quad, so a beat that a read holds back is caught up only in stall cycles. The bench's
``fill_rate`` run, written for this, read on the RTL of commit 83ffb80:

=================================================  ===========================  ==========================
case                                               commit 83ffb80               release 1.5 (bb32f10)
=================================================  ===========================  ==========================
pans beyond the reach (+40, -40, -128 pixels ...)  156.6 to 162.5 cycles/tile   128
2x zooms about (1, 0), (0, 8), (32, 0)             158.3 to 160.2               128
a different pan on each tile, list of 34           128.22, 8 cycles at tile 25  128
random pans up to 12 pixels per tile               128                          128
first column of one tile, static                   21 and 13 cycle waits        128, first quad 57 cycles
                                                                                after the band
origins on a strip's edge, row stepping            not run                      128
origins alternating between columns 8 and 10       not run                      156.9 (listed exception)
=================================================  ===========================  ==========================

Three causes were found with a probe in the fill sequencer and a cycle count of the reads.

* Where every origin clamps to one edge, or a zoom gives neighbouring quads one footprint, every read is
  on one strip for whole tiles. A quad that keeps the last quad's origin column and one row parity's row
  now repeats that half of the read: the front end marks it at stage 2, ``read_busy`` leaves that parity's
  strip free, and the window leaves the two macros idle, whose captures keep the words. The first version
  repeated only whole footprints. The design review (F1) showed origins on a strip's edge with the row
  stepping by one, which never repeat a whole footprint and held two strips at about 160 cycles a tile.
* With a different pan on each tile, one strip was read with few gaps for about 70 cycles across a tile
  boundary. Its beats held ``rows_written`` back, and the bound of 4 rows past ``rows_written`` closed the
  fill port (the probe read ``written_full`` at every low ``fill_ready``, with 7 of 16 entries free). The
  bound is now 8 rows, with a written-beat counter for each row mod 8.
* A first column of one tile waits for one band only, so the fill starts with no lead. The first quad is
  now held 48 cycles after its band, which an always-valid fill turns into lead, while a source that sends
  only that band sees a fixed delay.

Layout runs
-----------

Run 25 (RTL c7d1728cb13e, whole-footprint repeat) placed and routed with no router fault, but the routed
ECO could not mend two macro clock feeds, which it may not touch::

    ECO clock slew: macro_feed_6_out still at 73.4 ps, driven by macro_feed_6 (BUFx24_ASAP7_75t_L)
    ECO clock slew: macro_relay_6_out still at 72.4 ps, driven by macro_relay_6 (BUFx24_ASAP7_75t_L)
    ECO clock slew: macro_feed_1_out still at 57.3 ps, driven by macro_feed_1 (BUFx24_ASAP7_75t_L)

The tree of the new netlist put the source of the writeback's depth macros and of window bank 1's strips 0
and 1 beside the level-2 driver at (85, 124) um, 302 and 193 um from their group buffers, and one relay at
the middle left stretches of up to 150 um. ``flow/clock_repair.tcl`` now places relays evenly so that no
stretch is longer than about 90 um (8 relays in place of 5). Run 26, the same netlist, had no macro feed
among the ECO's clock nets over 47 ps, and sign-off's slack check read hold +0.7 ps at FF
(``fill_data[381]`` into ``u_fill/beat_data[381]``), under the block's +6 ps bar.

Run 27 is release 1.5's RTL (707a2447c553, repeat by row parity) from synthesis on. Synthesis gave 83,988
cells, 28,446 of them registers. The routed ECO ended at setup +8.5 ps and hold +7.0 ps on its extraction,
and sign-off's slack and electrical checks passed with setup +7.8 ps at SS and hold +7.1 ps at FF. Our clock
tree check read 49.5 ps at SS at worst (``clkbuf_leaf_0_u_window__11664_/A``), with all 979 trunk nets on
M6 and M7. The final layout holds 129,035 logic cells (run 24: 131,905), 17.6% of them SLVT, at 69.9% utilization
(``scripts/vt_mix.tcl``).

Global routing of run 27 ends its first route 24 tracks over on 23 edges and, after the repairs and
updates, 22 tracks over, one on each edge, all with free tracks left. The edges lie in three places: west
of bank 0 at y = 76 um, over the window at x = 164 to 176 um and y = 80 um, and in a column at x = 186 um.
Run 24 read 11 and 10 on run 23's placement, and runs 25 and 26 read 19 and 16, and 14 and 14, so the
figure moves with each new placement by about ten tracks. Trial m2, run 27's netlist with the grid's stacks
of two rows from the floorplan on (as trial m1 of ``congestion.rst``), read 23 and 17 at global route.
That was not enough to take it, because m1 had cost hold at the fill inputs. The row in
``signoff/pending`` stays, with run 27's figures.

Not done: the overflow was not worked on beyond trial m2, and no power recovery was tried.

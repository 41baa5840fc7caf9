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

Run 27's whole sign-off run failed two checks::

    fail drop/VDD: 3.0471 % (at most 3), 21.3 mV at clkbuf_2_1__f_gpu_clk (188.46, 94.23)
    fail drop/VSS: 3.487 % (at most 3), 24.4 mV at clkbuf_2_0__f_gpu_clk (96.984, 82.62)
    fail port_skew/func/SS/gpu_clk: 0.046432 ns (at most 0.037035), u_writeback/port_data[42]$_DFF_P_/CLK
         at 0.3571, mean 0.3107; 23 of 1474 port registers over

Both drops sat at a level-2 tree buffer on which ``flow/clock_repair.tcl`` had also put two and four
BUFx24 macro feeders (each feeder stands at the driver of its source net), at the end of a rail whose next
strap of one net lies over a macro: the VSS straps near the first spot stand at x = 90.18 and 100.98 um,
and the macro starts at 98.66 um. The late port registers are the writeback's shade port registers. The
tree builder hung their clock gate behind three single-load delay buffers at (11, 157) um, and the routed
ECO's two slew relays below the gate, on a subtree that runs 127 um along the west edge, added the rest.

Both are mended in the routed ECO (``flow/eco.tcl``), so that run 27's layout up to the detailed route
stays. In the first round each macro feeder moves 12 um toward its load. While a port register (the stream
ports and the scan chains' ends) stands more than 30 ps after their mean, the buffer that drives its clock
gate alone is taken out, one for each gate in a round. An estimate of our own (the layout tool's power grid
analysis on sign-off's instance powers, not a sign-off figure) read the VSS spot at 26.6 mV on run 27 and
20.1 mV after the move. Trial t1 moved the feeders at the tree instead, in ``flow/clock_repair.tcl``. The
placement after the tree then moved, and the routed ECO ended with hold at FF at -0.7 ps at the fill
inputs, so it was not taken. A first version of the port rule went on up the tree and also took out the
root buffer.

Run 28 is run 27 with that ECO. Two delay buffers came out (``clkbuf_leaf_29_gpu_clk`` and
``clkbuf_6_1__f_gpu_clk``), and the latest port register went from 51.3 to 23.8 ps after the mean in the
ECO's reading. The ECO ended at setup +5.7 ps and hold +5.3 ps on its extraction, both at the fill inputs
(``u_fill/beat_data``), against +8.5 and +7.0 on run 27: the feeders now stand beside the fill's data
buffers near (95, 82) um, whose legalization moved. The whole sign-off run on run 28 ended::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +7.1 ps at SS (``fill_data[394]``), hold +5.3 ps at FF (``fill_data[405]``), static IR drop
2.45% on VDD and 2.86% on VSS, and the port registers within 25.6 ps of their mean at SS (37.0 allowed).

==============================  =====================  =====================
figure                          run 27                 run 28
==============================  =====================  =====================
setup at SS                     +7.8 ps                +7.1 ps
hold at FF                      +7.1 ps                +5.3 ps
IR drop VDD / VSS               3.05% / 3.49% (fail)   2.45% / 2.86%
port register skew at SS        46.4 ps (fail)         25.6 ps
power at the workload, TT       128.4 mW               128.4 mW
logic cells                     129,035                129,082
==============================  =====================  =====================

Not done: the overflow was not worked on beyond trial m2, no power recovery was tried, and the fill
inputs' hold at FF was not brought back over the block's +6 ps bar.

Release 1.7: strips by bands of rows, runs 30 and 31
====================================================

Release 1.7 changes where the history window keeps its words and when a column's first quad is taken, so
the layout is made again from synthesis. Everything else in the RTL stays, apart from the ID revision (0x05).

The fill path
-------------

With every source always valid, release 1.6 still stalled the quad stream on fields that kept one macro of
each bank busy. A fill beat is written only in a cycle in which neither macro of its strip in its row
parity's banks is read, and with the turned column strips every fill row had words in all four strips, so
such a field held back part of every row. The bench's ``fill_rate`` cases A to D, written for this from the
specification, read at four lanes:

=======================================================  ===============================  ==========
case                                                     release 1.6 RTL (1b5e8ce),       release
                                                         columns of 8 / of one tile       1.7 RTL
=======================================================  ===============================  ==========
A: origins (8, 1) and (10, 2) in turn                    150.12 / 148                     128 / 128
B: origins (8, 0) and (10, 0) in turn                    157.12 / 176                     128 / 128
C: origin 16 pixels left for every row pair down         157.12 / 176                     128 / 128
D: origins (23, 0), (15, 2) and (7, 4) in turn           187.81 / 216.12                  128 / 128
cases 1 to 7 (pans, zooms, one-tile columns, one strip)  128                              128
=======================================================  ===============================  ==========

Every case runs at 256 at two lanes on both.

In release 1.7 each strip holds one band of eight ring rows across the whole window: quad ``(X, r)`` lies in
strip ``r / 8`` at address ``16 ((r mod 8) / 2) + X / 2``, and fill beat ``j`` of row ``R`` in strip
``(R mod 32) / 8`` at address ``16 ((R mod 8) / 2) + j``. Tile ``G`` reads bands ``G - 1`` to ``G + 1``, and a
fill that is two bands ahead writes band ``G + 2``, so no read holds its beats back. The front end gives each
half read the band of its row at stage 2 (the tile's band plus bits [4:3] of the row) and at stage 3, and a
half whose row lies in a virtual band is marked idle like a repeated half, so that it takes no macro cycle:
in the last tile of a column the band below is the one that the fill writes for the next column. The fill
sequencer classes a beat by its ring row's band.

The design review of the change (doc/design_review.rst, B1 to B5) found that the fill does not keep its lead
of two bands after columns of one tile. A reset into a column of one tile gives it one band and 48 beats, and
a later taller column whose footprints reach down into band ``G + 1`` then waited 41 cycles in every tile.
So the first quad of a column of more than one tile now waits for the column's first two bands, as the first
quad after a reset already did. The bench's case E (a reset into columns of one tile, then columns of 8 with
``COLUMN_TILES`` written during the column before and every footprint at its lowest reach) reads:

===========================================  ==========================  =====================
RTL                                          cycles a tile               waits
===========================================  ==========================  =====================
release 1.7 without the two-band wait        161.87                      868 cycles in 43 waits
release 1.7                                  128                         one, 80 cycles, at the
                                                                         first column of 8
===========================================  ==========================  =====================

The sign-off's mutation test on the new RTL left one mutant alive: a data bit of fill buffer entry 8 inverted
on its way to the even rows' write. With bands the fill seldom waits, so the bench never filled the buffer
beyond its first entries. The ``history`` test now lets the fill run three bands ahead and reads band
``G - 1`` in each tile's second half, which fills the buffer (``FIGURE fill_buffer_full_cycles 267``), and
the words reach later results. A copy of the fill sequencer with that bit, or any bit of any entry on either
parity's write, inverted fails it (160 such faults tried), where the bench before missed all but entry 0.

Layout runs
-----------

Run 30 was the band placement before the two-band wait, from synthesis (84,954 cells). It was set aside when
the review's case B1 changed the RTL again, and no sign-off was run on it.

Run 31 is release 1.7's RTL from synthesis on. Synthesis gave 84,616 cells, 28,412 of them registers. Global
routing ends its first route 25 tracks over on 22 edges, and 47 on 46 edges after the repairs and updates,
all with free tracks left, nearly all in channel B at the seam of window bank 3 (x 164 to 190 um, y 72 to
88 um) as before. The router finished with no fault.

The routed ECO as release 1.6 left it (trial p1) ended with setup +0.8 ps and hold +3.9 ps in its own
reading, and sign-off's slack check read setup -0.25 ps at SS, from ``fill_data[293]`` into
``u_fill/beat_data[293]``, and hold +3.6 ps at FF on ``fill_data[162]``. Every fill input reaches its port
register through about five BUFx2 hold buffers and the port's buffer, and the bits' windows between setup at
SS and hold at FF are 10 to 20 ps wide (``fill_data[293]``: setup -0.25 ps, hold 12.5 ps; ``fill_data[162]``:
setup 16.8 ps, hold 3.6 ps), while a whole buffer moves 30 ps at SS and 11 ps at FF. The routed ECO now
moves a buffer on such a path one step along a ladder of cells, faster (BUFx2 from RVT to LVT, 6.6 ps less at
SS and 2.1 ps at FF) for an end under 3 ps of setup, and slower (BUFx2_R to HB2xp67_SL, 1.3 ps more at FF and
0.9 ps less at SS) for an end under 7 ps of hold::

    ECO port buffer: hold293668 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, setup -0.2 to 7.9 ps, hold 14.2 ps (round 1)
    ECO port buffer: hold290340 BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_SL, hold 4.8 to 8.7 ps, setup 14.6 ps (round 1)
    ECO port buffer: 4 steps faster and 4 slower in round 1
    ECO port buffer: 1 steps faster and 25 slower in round 2

Sign-off's IR check on that ECO (trial p2) then read 3.15% on VSS, 22.1 mV at ``clkbuf_0_u_reproject__1210_``
(166.4, 77.8 um), against the 3% limit. Every rail node over 17 mV lay within 7 um of the west edge of channel
B, beside the MY column of banks 1 and 3, while the rest of the channel and channel A stayed at 10 mV or
less; along the row of the worst node the drop fell from 22.1 mV at the channel's west end to 7.3 mV at its
east end. Three tree buffers, which switch every cycle, stood within 1.5 um of one another at that end. Two
rules that moved tree buffers away from a macro's edge were tried first: every tree buffer beside any macro
(trial p3, 394 buffers, stopped in its first round) and every tree buffer within 1.5 um of that column
(trial p4, 55 buffers moved 10 um), which put the port registers up to 105 ps after their mean and left
setup at -12.8 ps and hold at -14.7 ps. Trial p5 moves only the three buffers of the hot spot, 6 um east, in
the ECO's first round, and the drop read 2.98% (20.9 mV), at (166.9, 79.9 um) beside ``macro_clock_14``.

Our clock tree check on p5 then read two tree pins over the 50 ps limit at SS. ``clkslew294761/A`` (52.7 ps)
lay at the end of the branch of ``clkbuf_3_1_0_u_window__11624_``, a BUFx24 in channel B at (170.2, 91.8 um)
whose load stands 85 um away to the south of bank 3. The straight middle of that wire lies over the bank's
macros, so in each round the ECO's relay slid to the load end and cut no wire. ``macro_group_1/A`` (50.4 ps)
hung on ``macro_relay_1_1``, a BUFx24 of LVT on the macro tree, which the ECO leaves alone. Run 31 puts such a
relay halfway along whichever L of the wire has its middle off the macros, here at (171.0, 44.1 um) in channel
B, and gives a macro tree relay over 50 ps the faster Vt in its place. The check then reads 49.6 ps at SS at
``macro_group_1/A``. One trunk net, ``clknet_3_0_0_gpu_clk``, keeps two short M5 shapes at (187.9, 94.9 um),
at channel B's east seam, where the router warned that it missed the net's layers (DRT-9860) in the first
detailed route already, so the check still fails on it.

=====  ================================================  ========  ========  ==========  ==============
trial  ECO change                                        setup     hold      port skew   other
=====  ================================================  ========  ========  ==========  ==============
p1     none (release 1.6's ECO)                          +0.8 ps   +3.9 ps   27.0 ps     sign-off setup
                                                                                         -0.25 ps
p2     port path buffers moved along the ladder          +2.4 ps   +5.4 ps   26.9 ps     VSS drop 3.15%
p3     as p2, and every tree buffer beside a macro       --        --        --          stopped
       moved 10 um away from it
p4     as p2, and the 55 tree buffers at channel B's     -12.8 ps  -14.7 ps  105.2 ps    --
       west edge moved 10 um east
p5     as p2, and the hot spot's three tree buffers      +2.7 ps   +5.5 ps   27.6 ps     VSS drop 2.98%,
       moved 6 um east                                                                   tree pins at
                                                                                         52.7 and 50.4 ps
31     as p5, relays along an L, and the macro relay's   +2.7 ps   +6.6 ps   27.8 ps     tree pins at
       faster Vt                                                                         most 49.6 ps
=====  ================================================  ========  ========  ==========  ==============

Setup, hold and the port registers' lateness are the ECO session's own figures. The drop of p2 and p5 is
sign-off's IR check, each run alone on that layout, and the tree pins are our clock tree check.

Sign-off of run 31
------------------

The whole sign-off run with ``--record`` on the work build of run 31 wrote ``runs/signoff.csv``::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS | 0.00331 ns, quad_valid to u_reproject/u_config_bank0_gate/u_cell/ENA
    hold/func/FF | 0.00597 ns, fill_data[487] to u_fill/beat_data[487]$_DFF_P_/D
    port_skew/func/SS/gpu_clk | 0.024154 ns (at most 0.037035), mean 0.3668; 0 of 1472 port registers over
    drop/VSS | 2.9843 % (at most 3), 20.9 mV at macro_clock_14 (166.806, 79.92)
    mutants all | 100 % (at least 85), 30 of 30 caught

Our checks on it: aged flop-to-flop setup +25.5 ps at SS, SLVT 20.2% of 129,954 logic cells, 60 scan chains
of at most 484 flops, the reset simulation, and the clock tree check, which fails on the layers of one
trunk net (above) with every tree pin within 50 ps.

==============================  =====================  =====================
figure                          run 29 (release 1.6)   run 31 (release 1.7)
==============================  =====================  =====================
setup at SS                     +4.3 ps                +3.3 ps
hold at FF                      +6.7 ps                +5.97 ps
IR drop VDD / VSS               2.20% / 2.97%          2.42% / 2.98%
port register skew at SS        32.9 ps                24.2 ps
power at the workload, TT       128.7 mW               130.6 mW
clock tree worst pin, SS        49.9 ps                49.6 ps
flop-to-flop setup, SS          +6.0 ps                +25.5 ps
logic cells                     132,642                129,954
global-route overflow           53 / 53                25 / 47
==============================  =====================  =====================

Not done: the overflow was not worked on, no power recovery was tried, the trunk net's M5 shapes were not
routed again, and ``make signoff`` did not run from a clean clone. Hold at FF is 0.03 ps under the block's
+6 ps bar. Views were written and read back (``make views``, ``make views-check``, the netlist view proved
equivalent to the RTL). With the views' own constraints, whose inputs have ideal edges, input hold reads
-0.2 ps at SS and -2.2 ps at FF (release 1.6: -1.7 and -3.2 ps).

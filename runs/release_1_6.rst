Release 1.6: strips that turn with the row pair, run 29
=======================================================

Release 1.6 changes where the history window keeps its words, so the layout is made again from
synthesis. Everything else in the RTL stays, apart from the ID revision (0x04).

The fill path
-------------

With every source always valid, release 1.5 still stalled the quad stream when every window read stayed on
one column of the window. A fill beat waits while its strip is read, and with column strips such reads kept
one strip's macros busy in every cycle of a tile. The bench's ``fill_rate`` run, written for this from the
specification, read:

====================================================  =========================  =========================
case                                                  release 1.5 RTL (fe9766b)  release 1.6 RTL
====================================================  =========================  =========================
5: origins alternating between columns 8 and 10       156.88 cycles a tile       128
5: origin columns drawn per quad, 8 to 14 / 24 to 30  136.81 / 138.94            128 / 128
7: +40, -40, +128 pixel pans, origin rows qy -/+ 4    162.41 / 161.72 / 162.41   128
7: +40 pixel pan, 7 to 8 pixels drawn per quad        162.41                     128
cases 1 to 4 and 6 (pans, zooms, one-tile columns)    128                        128
====================================================  =========================  =========================

Every case runs at 256 at two lanes on both.

The fix turns each strip's column by one with every row pair: quad ``(X, r)`` lies in strip
``(X / 8 + r / 2) mod 4``, and fill beat ``j`` of row ``R`` in strip ``(j / 4 + R / 2) mod 4``. A read that
stays on one column now moves to the next strip whenever its rows move by a row pair. The front end turns
each row parity's strips by bits [2:1] of its footprint row at stage 2 and stage 3, and the fill sequencer
turns the beat's strip at its port register. The ring offset of a tile is a multiple of 8 rows, so those
bits come from the origin alone.

A design review of the change (doc/design_review.rst, T1 to T3) found that the exception, as first written,
was too narrow. A beat waits while either bank of its row parity reads its strip, so a field that keeps one
parity's strip busy in almost every cycle still slows the stream, and the turn cannot prevent that for every
field. The bench measures four such fields at four lanes and holds them to the full rate at two lanes:

=================================================  ===================
case                                               release 1.6 RTL
=================================================  ===================
8: origin column following the strip turn          157.12
8b: even footprint row fixed, columns 8 and 10     150.12
8c: across a column boundary, following the turn   187.81
8d: case 8 in columns of one tile                  176
=================================================  ===================

Layout runs
-----------

Run 29 is release 1.6's RTL from synthesis on. Synthesis gave 85,125 cells, 28,446 of them registers. Global
routing ends 53 tracks over on 51 edges at its first route, and 53 on 53 edges after the repairs and updates,
all with free tracks left, in channel B at the seam of window bank 3 (x 164 to 190 um, y 72 to 82 um), as
before. Run 28 read 24 and 22, so the figure moved with the placement again. The router finished with no
fault.

The routed ECO as release 1.5 left it (trial e1) ended with the port registers up to 47.5 ps after their
mean, against the 37.0 ps that sign-off allows. All the late ones hang behind ``clkbuf_leaf_9_gpu_clk``
(channel C, x = 226 um), which the tree builder had put under ``clkbuf_leaf_5_gpu_clk`` in channel B. Their
38 um wire runs along the 1 um seam between bank 3's macros, at 47.5 ps at the far pin. The ECO's slew relays
for that net were meant for the middle of the wire, over the macros, and placement put the first beside the
driver, where it cut no wire::

    ECO clock slew: clknet_leaf_5_gpu_clk buffered at (207.0, 80.9) for 2 loads over the aim
    LATE   clkslew307592 BUFx12f_ASAP7_75t_SL fanout 2 arrival 203.9 at 187596 82350
    LATE   clkslew307062 BUFx12f_ASAP7_75t_SL fanout 2 arrival 226.9 at 224208 83430
    LATE   clkslew306070 BUFx12f_ASAP7_75t_SL fanout 3 arrival 244.0 at 225126 81270

Four trials followed, each the ECO stage alone on run 29's routed database:

=====  ==================================================  ========  ========  ==========  ===========
trial  ECO change                                          setup     hold      port skew   other
=====  ==================================================  ========  ========  ==========  ===========
e1     none (release 1.5's ECO)                            +1.9 ps   +4.2 ps   47.5 ps     --
e2     no relay over a macro under 50 ps, else one moved   +4.8 ps   -7.9 ps   56.5 ps     --
       on toward the loads
e3     as e2, and every tree buffer fed across a macro     +2.6 ps   +1.3 ps   29.7 ps     a tree net
       moved to the net above its driver                                                   at 64.4 ps,
                                                                                           a data pin
                                                                                           at 126.9 ps
e4     as e3, only buffers whose input is over the aim     -5.0 ps   +7.0 ps   27.6 ps     --
       and which come 10 um closer
29     as e4, fed through a buffer of the driver's cell    +4.8 ps   +6.9 ps   27.6 ps     --
=====  ==================================================  ========  ========  ==========  ===========

Setup, hold and the port registers' lateness are the ECO session's own figures on its extraction. In e2 the
net of ``clkbuf_leaf_5_gpu_clk`` rose to 51.6 ps after the second round's routes, and the relay at the load
end added delay without cutting the wire. In e4 ``clkbuf_leaf_9_gpu_clk`` came 36 ps earlier, and filter lane
3's row registers behind it missed setup by 5.0 ps (from ``u_crossbar/tap_ctx[40]``). Run 29 keeps the
moved branch one level down through a new buffer at (227.3, 88.3) um, so its arrival changes by the wire
alone. Five more buffers of the fill sequencer and the window are fed the same way.

The whole sign-off run with ``--record`` on the work build of run 29 wrote ``runs/signoff.csv``::

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS | 0.00426 ns (at least 0), scan_in[12] to u_fill/class_valid[94]$_DFF_P_/SI
    hold/func/FF | 0.006747 ns (at least 0), fill_valid to u_fill/fill_ready_q$_DFF_P_/D
    port_skew/func/SS/gpu_clk | 0.03292 ns (at most 0.037035), u_reproject/single_tile_column$_SDFF_PP1_/CLK
        at 0.3096, mean 0.3425; 0 of 1475 port registers over
    drop/VSS | 2.9711 % (at most 3), 20.8 mV at clkbuf_1_0_0_gpu_clk (166.752, 118.8)

Our own checks passed on it: the clock tree's worst pin 49.9 ps at SS (``clkbuf_leaf_7_u_window__11664_/A``)
with all 903 upper nets on M6 and M7, aged flop-to-flop setup +6.0 ps at SS (the filter lane 3 path of e4),
SLVT 16.4% of 132,642 logic cells, 60 scan chains of at most 484 flops, and the reset simulation.

==============================  =====================  =====================
figure                          run 28 (release 1.5)   run 29 (release 1.6)
==============================  =====================  =====================
setup at SS                     +7.1 ps                +4.3 ps
hold at FF                      +5.3 ps                +6.7 ps
IR drop VDD / VSS               2.45% / 2.86%          2.20% / 2.97%
port register skew at SS        25.6 ps                32.9 ps
power at the workload, TT       128.4 mW               128.7 mW
clock tree worst pin, SS        49.5 ps                49.9 ps
flop-to-flop setup, SS          +27.3 ps               +6.0 ps
logic cells                     129,082                132,642
global-route overflow           24 / 22                53 / 53
==============================  =====================  =====================

Not done: the overflow was not worked on, no power recovery was tried, and the VSS drop at the level-1
clock buffer leaves the chip 0.03 points of the 3%. Views
were written and read back (``make views``, ``make views-check``, the netlist view proved equivalent to the
RTL). With the views' own constraints, whose inputs have ideal edges, input hold reads -1.7 ps at SS and
-3.2 ps at FF (release 1.5: +8.9 and -0.2 ps).

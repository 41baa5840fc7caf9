Register copies for wide selects
================================

Layout adds about 49,000 cells to the synthesized netlist, most of them buffers. We counted the buffers of
run 13's placed and final netlists by the name that the inserting step gives them, and traced each one back
to the first driver that layout did not insert. Three of the largest trees hang on registers that
select wide words, and each of them also carries a failing placed path. The fix is in the RTL: the register
is copied, each copy loaded from the same next-state logic and serving one part of the word, so that it is
placed beside its loads. Synthesis keeps equal registers apart by its script, so the copies need no
attribute. All runs here used 4 threads.

Cause
-----

Buffers of run 13's final netlist by the register or port that drives them:

==============================================  =======  =====  =========================================
driver                                          buffers  trees  loads of one bit
==============================================  =======  =====  =========================================
``u_crossbar/carry_words``                      3,753    1,003  16 taps, in four lane bands
``scan_en``                                     3,365    1      every scan flop
``u_fill/select_even``, ``select_odd``          2,735    32     512
``u_crossbar/carry_select``                     2,136    256    64
``u_fill/g_entry[*].data``                      1,397    927    2, spread over the fill buffer
``u_window/g_wdata[*].wdata``                   911      380    4 macro pins
``u_crossbar/tap_ctx`` (``fx`` of each lane)    395      68     217 to 230
==============================================  =======  =====  =========================================

The placed design of run 13 misses setup by 549.3 ps, through 16 buffers of the fill buffer's select
(``3_detailed_place.rpt``, 14 buffers left out)::

     1    2.88   59.73   99.07   99.07 ^ u_fill/select_odd[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     9   12.01   45.14   67.14  167.03 ^ load_slew261207/Y (BUFx5_ASAP7_75t_R)
     4    8.08   48.24   56.42 1106.82 ^ load_slew261225/Y (BUFx3_ASAP7_75t_R)
                 12.30    0.02 1237.84 v u_fill/odd_word[316]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                               -549.34   slack (VIOLATED)

The stage report of the same placement (``make report-3_place``) groups the failing ends by register bus::

    -549.3    379     -70587  u_fill/select_odd[*] -> u_fill/odd_word[*]
    -450.3    435     -77707  u_fill/select_even[*] -> u_fill/even_word[*]
    -327.1    212     -33894  u_crossbar/tap_ctx[*] -> g_lane[*].u_filter/row_bottom[*]
    -324.9    209     -34331  u_crossbar/tap_ctx[*] -> g_lane[*].u_filter/row_top[*]
    -167.6    245     -14471  u_crossbar/carry_select[*] -> u_crossbar/tap_records[*]

Changes
-------

``fill_sequencer``
  The data select of each row parity has one copy for each 64-bit slice of the word
  (``g_slice[s].select_even``, ``g_slice[s].select_odd``), 224 more flops. Each copy drives 64 loads. The
  place select keeps its own copy as before.

``tap_crossbar``
  The record select of the transport register has one copy for the color half (bits 0 to 31) and one for
  the depth and age half (bits 32 to 63) of each record (``color_select``, ``depth_select``), 256 more
  flops. The two halves of a tap are placed apart in the lanes, and each copy drives 32 loads.

``tap_crossbar``, ``bilinear_filter``, ``tru``
  The tap register gives each lane eight copies of ``fx`` and of its complement (``tap_weight``,
  ``tap_weight_n``), one for each half channel of the horizontal blend, as the row register already does
  for ``fy``. That is 256 more flops, and the 16 ``fx`` bits of ``tap_ctx`` are no longer read. The unit
  bench ``tests/unit/lane_tb.sv`` wires the new ports.

One more change was tried and taken out. The writeback's head pointers, capture bank and skid select were
copied for each 64 bits of their words (38 flops), but their trees held 229 buffers after the tree against
227 in run 13, so they bought nothing.

Left as they are: ``carry_words`` and the fill entries are long wires with few loads each, which only a
register stage could shorten, and that would change the latency. The window's write data goes to four
macros from one register per bank, which the hold plan asks for. ``scan_en`` is built by the layout
scripts, and the hold buffers on the fill inputs (1,964 in run 13) sit between the ports and their
registers, which the RTL does not change.

Results
-------

Three runs from run 13's layout scripts: ``fill`` has the fill buffer's copies only, ``all`` adds the
crossbar, ``fx`` and writeback copies, and ``final`` is the RTL as it stands (``all`` without the writeback).
``fill`` and ``all`` stopped at global route. The RTL snapshots of ``fill`` and ``final`` begin
``a2d741c1f524`` and ``b57bf08675b3`` (as in the runs table). A comment in ``tap_crossbar.v`` was changed
after the final run, and synthesis of that snapshot (``81ca67891aae``) gave the same netlist byte for byte.
Placed slack is at SS with ideal clocks, and routed slack is
from ``make route-checks`` on ``6_final``. Power is our estimate at SS, with an activity of 0.1 on the
inputs (resets, ``scan_en`` and ``test_mode`` held), on global-route wires or on the final extraction. It
is not the sign-off figure, which uses the workload's activity.

==========================================  ==========  ==========  ==========  ==========
figure                                      run 13      fill        all         final
==========================================  ==========  ==========  ==========  ==========
synthesis cells                             84,387      84,030      84,125      85,252
registers                                   28,345      28,569      29,103      29,065
placement: ``load_slew*``                   20,071      20,029      19,246      19,384
placed setup WNS                            -549.3 ps   -340.5 ps   -222.9 ps   -221.3 ps
placed setup TNS                            -244.1 ns   -95.2 ns    -21.8 ns    -7.8 ns
placed failing ends                         1,640       1,049       462         220
placed global-route overflow                41 tracks   30 tracks   31 tracks   21 tracks
after the tree, before repair: WNS          -672.3 ps   -437.4 ps   -476.5 ps   -511.5 ps
after the tree, before repair: TNS          -417.2 ns   -219.5 ns   -110.1 ns   -87.9 ns
after the tree: cells                       131,149     132,161     132,207     130,722
``rebuffer*`` / ``load_slew*``              18,954      21,267      19,850      17,948
                                            / 17,752    / 16,133    / 16,615    / 17,583
``hold*`` after the tree                    6,946       7,864       8,442       6,749
setup WNS after the tree                    -20.5 ps    -1.5 ps     -41.7 ps    -44.1 ps
global route: cells                         133,099     133,796     135,166     132,016
``hold*`` on global routes                  1,715       1,005       2,495       942
global-route overflow                       8 tracks    146 tracks  72 tracks   38 tracks
global-route setup WNS                      -16.8 ps    -0.8 ps     -9.7 ps     0.0 ps
power, global route                         137 mW      133 mW      138 mW      131 mW
final cells                                 133,112                             132,020
``rebuffer*`` / ``load_slew*`` / ``hold*``  18,815 /                            18,285 /
                                            18,005 /                            17,671 /
                                            8,674                               7,695
routed setup WNS                            +5.1 ps                             +7.1 ps
routed hold WNS                             +3.3 ps                             +3.1 ps
router DRC violations                       0                                   0
cells and macros                            52,068 um2                          51,996 um2
power, final                                136 mW                              131 mW
==========================================  ==========  ==========  ==========  ==========

In the final netlist the trees of the three copied registers hold 3,821 buffers, against 5,266 on the
registers they replace in run 13:

==========================================  ==========  ==========
tree                                        run 13      final
==========================================  ==========  ==========
fill buffer select, 32 bits                 2,735       2,020 on 256 copies
crossbar record select, 256 bits            2,136       1,643 on 512 copies
``tap_ctx``, with ``fx`` of the four lanes   395         158 with the 256 copies
==========================================  ==========  ==========

The copies took 1,445 buffers off these trees and added 720 flops, and the final layout has 1,092 cells
fewer than run 13. Placed TNS fell from -244 ns to -8 ns. The setup repair after the tree still inserts
18,000 to 26,000 buffers in every run, from -417 ns or from -88 ns, so the cell count moves much less than
the placed slack. The worst placed path is now the write choice into the slice copies (``class_valid``
and ``strips_read`` to ``g_slice[*].select_*``, -221.3 ps), because the copies sit by their slices, up to
150 um east and 135 um north of the choice logic.

The bench, coverage and mutants pass on the final RTL, as do ``make lanes2`` (all twelve runs of the bench
at two lanes) and the unit benches of the window, the lanes and the writeback. ``make equivalence`` proved
the final netlist equal to the RTL (exit 0), and the sign-off command's size, structure, equiv and rtl
checks pass on it. ``make checks`` on the final layout:

=============================  ==============================================================
check                          final
=============================  ==============================================================
aged timing, functional        pass, setup +14.9 ps at SS, hold +0.4 ps at FF
Vt mix                         pass, SLVT 14.2%
scan shift simulation          pass, 60 chains of 76 to 492 flops
reset simulation               pass, on the RTL and the netlist
clock tree                     fail, 29 clock pins over 50 ps at SS (worst 61.8 ps), one upper
                               net with wire off M6 and M7
=============================  ==============================================================

What failed or was not checked
------------------------------

* Global routing of the final run ends 38 tracks over on 38 gcell edges, against 8 in run 13, one
  track each, most of them where channel B meets the south strip (x 180 to 220 um, y 20 to 40 um) and
  around channel A (x 60 to 100 um), on buffered nets of the window, crossbar and fill buffer.
  The router finished with no fault. The ``fill`` and ``all`` runs ended at 146 and 72 tracks, so the
  overflow moves a lot between runs of nearly the same netlist. In ``fill``, which has no crossbar
  copies, most of it was in channel B (x 175 to 200 um, y 25 to 125 um), on the same kind of nets. Its
  cause was not found.
* The hold buffers vary as much: 942 on global routes in the final run, 2,495 in ``all``. Each variant
  was run once, so the spread of the figures above between runs of one netlist is not known.
* Setup after the tree is worse than run 13 (-44.1 ps against -20.5 ps). Global routing and the ECO
  recover it.
* The cell count, 132,020, is still about 20% over the 110,000 that one sign-off run fits.
* The clock-tree check fails as it did on run 13 (22 pins over 50 ps there, worst 62.1 ps). The tree
  and its scripts were not changed.
* Not run on the final layout: the sign-off command beyond lock, design, bench, coverage, mutants, size,
  structure, equiv and rtl, so gatesim, slack, electrical, drc and the rest are open.

With the other closure changes
------------------------------

The copies were then built together with the new power grid (``power_grid.rst``) and the slew work
(``slew.rst``). Each of these changes alone gave a tree of 311 to 341 ps at SS (the tree builder's
``CTS-0901``). With the copies and the new grid together the builder's tree came out far deeper, and the
ECO could not recover setup:

=========================================  ==============  ==============  ===================
run                                        tree latency    registers       setup / hold after
                                           at SS           apart (0928)    the ECO (flow)
=========================================  ==============  ==============  ===================
copies and grid                            -               143.2 ps        -78.7 / +0.8 ps
copies, grid and slew work                 482.0-497.8 ps  134.6 ps        -54.1 / -4.6 ps
copies, grid, slew work, calibrated tree   552.9-569.5 ps  151.1 ps        -76.0 / +0.3 ps
grid and slew work, frozen RTL             318.3-333.6 ps  92.7 ps         -2.2 / +0.9 ps
=========================================  ==============  ==============  ===================

The longest clock paths ran to the slice copies in channel B (``u_fill/g_slice[7].select_odd[12]``,
599.8 ps at SS after repair, through 13 tree levels, three of them stacked at one spot). The copies sit
by their slices, far from the other fill registers of their clock, and the builder balanced every branch
to them. Why the grid change turns this on was not found. The copies are not in the RTL that the layout
builds, and the buffering they were meant to remove stays open.

The cause was found later (``recovery.rst``): left to choose its cells, the tree builder built the whole
tree of the copies' placement from RVT buffers (516 to 533 ps at SS), while run 18's tree was SLVT and
LVT. With an SLVT buffer list the same placement gives 309 to 330 ps. The copies then gave no fewer cells
than the frozen selects, so they stay out of the RTL.

Area and power recovery
=======================

Release 1.2 (run 18) takes 175.3 mW at TT on the workload, and its layout holds 134,582 logic cells for
the 84,367 standard cells that synthesis gave. Before we change anything to recover area or power, we
measured where the power, the cells and the wire of that layout go. This first part is the measurement
alone, and the design was not changed for it.

Release 1.2 (run 18) breakdown
------------------------------

Every table below is read from the clean build of the release commit 86edcd6 that made run 18
(``signoff_release.rst``): the flow's results and logs, the synthesis output and the sign-off run in that
build folder. Its final DEF is the one that sign-off read, as the sha256 in the inputs of ``report.json``
(``8f2f148690dd``) shows. The tables are printed, exactly as they stand here, by
``scripts/recovery_breakdown.py`` in 17 s, with ``BUILD`` set to that build folder (we read a copy of
it)::

    BUILD=build
    PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
    RESULTS=$BUILD/flow/results/asap7/tru/base
    python3 scripts/recovery_breakdown.py \
      --def $RESULTS/6_final.def --power $BUILD/signoff/tru/power/instances.tsv \
      --report $BUILD/signoff/tru/report.json --limits signoff/tru.limits.toml \
      --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
            $PLATFORM_DIR/lef/fakeram7_64x256.lef $PLATFORM_DIR/lef/fakeram_256x128.lef \
      --synth-netlist $BUILD/synth/tru.v --synth-results $BUILD/synth/results.txt \
      --stage floorplan=$RESULTS/2_floorplan.def placement=$RESULTS/3_place.def \
              "clock tree=$RESULTS/4_cts.def" "global route=$RESULTS/5_1_grt.def" \
              "detailed route=$RESULTS/5_route.def" \
      --activity $BUILD/signoff/tru/activity/activity.tcl \
      --macro-lib $PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib

The script stops with a message and a non-zero exit when a file or a section is missing, a line cannot be
read, or its own sums do not meet. The power rows must add up to sign-off's total within 0.1 mW, the cell
rows to the report's ``placed_cells``, and the DEF and the power table must list the same instances with
the same cells.

Power by group
~~~~~~~~~~~~~~

Read from sign-off's ``power/instances.tsv`` (each instance at TT, with the workload's activity) and
``report.json``, with the fixed macro figures from ``signoff/tru.limits.toml`` and the names and
connections from the final DEF. Each cell falls in exactly one row. The clock network is found by walking
from the ``gpu_clk`` and ``reg_clk`` ports through buffers, inverters and the clock pins of clock gates.
Cells that synthesis did not make are grouped by the name prefix that the inserting step gives them, and
every prefix with more than 50 cells has its own row.

===============================  =======  ======  ===============  ======
group                            cells    mW      of it switching  share
===============================  =======  ======  ===============  ======
macros (20), Liberty             20       75.84   0.55             43.3%
macros, fixed figure                      28.00                    16.0%
gpu_clk tree, level 1            1        0.02    0.01             0.0%
gpu_clk tree, level 2            1        0.03    0.01             0.0%
gpu_clk tree, level 3            2        0.05    0.03             0.0%
gpu_clk tree, level 4            5        0.06    0.03             0.0%
gpu_clk tree, level 5            8        0.21    0.12             0.1%
gpu_clk tree, level 6            23       0.18    0.08             0.1%
gpu_clk tree, level 7            45       0.36    0.20             0.2%
gpu_clk tree, level 8            116      0.52    0.27             0.3%
gpu_clk tree, level 9            188      0.83    0.46             0.5%
gpu_clk tree, level 10           400      1.76    1.10             1.0%
gpu_clk tree, level 11           1,113    4.83    3.18             2.8%
gpu_clk tree, level 12           546      3.13    2.11             1.8%
gpu_clk tree, level 13           78       0.23    0.16             0.1%
reg_clk tree                     13       0.01    0.00             0.0%
macro clock buffers              41       0.87    0.49             0.5%
clock gates                      93       0.12    0.03             0.1%
registers                        28,345   27.14   2.42             15.5%
inserted ``load_slew*``          16,926   10.37   6.88             5.9%
inserted ``rebuffer*``           22,328   8.18    6.07             4.7%
inserted ``hold*``               7,942    0.90    0.35             0.5%
inserted ``remap*``              1,358    0.41    0.20             0.2%
inserted ``output*``             428      0.32    0.23             0.2%
inserted ``input*``              959      0.30    0.16             0.2%
synthesis buffers and inverters  17,124   3.24    2.57             1.8%
synthesis logic                  36,484   7.46    3.10             4.3%
tie cells                        15       0.00    0.00             0.0%
tap, decap and filler            150,154  0.00    0.00             0.0%
total                            284,756  175.34  30.82            100.0%
===============================  =======  ======  ===============  ======

Switching is the power of charging the nets that a cell drives, its wire and the pins on it.

Fixed macro figure: 16 x 1.5 mW (fakeram7_64x256) and 4 x 1.0 mW (fakeram_256x128), from the limits'
[power] section. Macros together: 103.84 mW, the report's macro_power_mw 103.84.

Clock tree buffers and inverters, macro clock buffers included: 13.08 mW, clock gates 0.12 mW. The
report's clock_power_mw is 13.20.

A level counts every buffer, inverter and clock gate from the clock port down to the cell. Clock gates sit
at levels 5 to 12 (0 not reached from a clock port), macro clock buffers at levels 6 to 9.

The macros take 103.84 mW, 59.2% of the block, and 28.00 mW of that is the fixed figure that the
specification adds for each macro. Registers come next with 27.14 mW. The buffers and rebuilt gates of the
repair steps (``load_slew*``, ``rebuffer*``, ``hold*``, ``remap*``, ``input*`` and ``output*``, 49,941
cells) take 20.5 mW together, and 13.9 mW of that is the switching of the nets they drive. The clock
network takes 13.20 mW, the report's ``clock_power_mw``, and 9.72 mW of it is on levels 10 to 12 (2,059
buffers), where the tree reaches the registers. Synthesis logic with its own buffers and inverters takes
10.70 mW.

Macro power
~~~~~~~~~~~

Read from the same power table, the macros' Liberty files in the platform (``lib/NLDM``) and sign-off's
workload activity (``activity/activity.tcl``). Sign-off computes power with its own copies of these
Liberty files, which differ from the platform's only in the timing type of the read data, so the clock
pin's energy is the same. ``clk pin mW`` is that energy times the clock pin's toggle rate in the activity
(2.699e9 per second). ``ce_in high`` is the fraction of the workload's 3,313 ns during which ``ce_in`` was
high. The enables are register outputs (``macro_ce`` in the history window, ``depth_ce`` and
``color_ce`` in the writeback), and the activity comes from a simulation without cell delays, so this is
also the fraction of ``gpu_clk`` cycles.

===============================  ===============  ========  ===========  ==========  ==========
macro                            cell             total mW  internal mW  clk pin mW  ce_in high
===============================  ===============  ========  ===========  ==========  ==========
u_window/u_bank0_strip0.u_macro  fakeram7_64x256  3.78      3.63         3.63        0.160
u_window/u_bank0_strip1.u_macro  fakeram7_64x256  3.81      3.63         3.63        0.403
u_window/u_bank0_strip2.u_macro  fakeram7_64x256  3.78      3.63         3.63        0.354
u_window/u_bank0_strip3.u_macro  fakeram7_64x256  3.76      3.63         3.63        0.113
u_window/u_bank1_strip0.u_macro  fakeram7_64x256  3.78      3.63         3.63        0.182
u_window/u_bank1_strip1.u_macro  fakeram7_64x256  3.81      3.63         3.63        0.425
u_window/u_bank1_strip2.u_macro  fakeram7_64x256  3.78      3.63         3.63        0.332
u_window/u_bank1_strip3.u_macro  fakeram7_64x256  3.76      3.63         3.63        0.091
u_window/u_bank2_strip0.u_macro  fakeram7_64x256  3.79      3.63         3.63        0.160
u_window/u_bank2_strip1.u_macro  fakeram7_64x256  3.83      3.63         3.63        0.403
u_window/u_bank2_strip2.u_macro  fakeram7_64x256  3.78      3.63         3.63        0.354
u_window/u_bank2_strip3.u_macro  fakeram7_64x256  3.77      3.63         3.63        0.113
u_window/u_bank3_strip0.u_macro  fakeram7_64x256  3.79      3.63         3.63        0.182
u_window/u_bank3_strip1.u_macro  fakeram7_64x256  3.85      3.63         3.63        0.425
u_window/u_bank3_strip2.u_macro  fakeram7_64x256  3.78      3.63         3.63        0.332
u_window/u_bank3_strip3.u_macro  fakeram7_64x256  3.76      3.63         3.63        0.091
u_writeback/u_color0.u_macro     fakeram_256x128  3.82      3.65         3.63        0.668
u_writeback/u_color1.u_macro     fakeram_256x128  3.79      3.65         3.63        0.663
u_writeback/u_depth0.u_macro     fakeram_256x128  3.82      3.65         3.63        0.687
u_writeback/u_depth1.u_macro     fakeram_256x128  3.79      3.65         3.63        0.687
===============================  ===============  ========  ===========  ==========  ==========

fakeram7_64x256 clk pin: 1.345 pJ rise, 1.345 pJ fall, with no 'when' condition. fakeram_256x128 clk pin:
1.345 pJ rise, 1.345 pJ fall, with no 'when' condition.

Clock pins of the 20 macros from that energy and the workload's clock toggle rate: 72.60 mW.

Every macro takes 3.63 to 3.65 mW of internal power, and 3.63 mW of it is the clock pin. The clock pin's
energy has no condition on ``ce_in``, so it is charged on every clock edge, and the macros that are enabled
in 9% of the cycles (``u_bank1_strip3``, ``u_bank3_strip3``) take as much as those enabled in 69%
(``u_depth0``, ``u_depth1``). The 20 clock pins take 72.60 mW, 41% of the block.

Cells by the step that inserted them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the COMPONENTS of the final DEF, the earlier stage DEFs of the same build (``2_floorplan``,
``3_place``, ``4_cts``, ``5_1_grt``, ``5_route``) and the synthesized netlist (``synth/tru.v``, flattened).
A cell counts for synthesis when its name is in that netlist, and otherwise for the first stage DEF that
holds it. The ``routed ECO`` rows hold what only the final DEF has. Area is the LEF size of each cell's
master.

============  =====================  =======  ========
step          cells                  count    area um2
============  =====================  =======  ========
synthesis     logic                  36,484   4,970.1
synthesis     registers              28,345   10,711.3
synthesis     buffers and inverters  17,124   825.2
synthesis     clock gates            93       24.4
floorplan     tie cells              15       0.7
placement     ``load_slew*``         16,685   1,866.0
placement     ``input*``             959      72.9
placement     ``output*``            428      34.0
clock tree    ``rebuffer*``          20,199   1,462.2
clock tree    ``hold*``              7,425    517.8
clock tree    ``clkbuf*``            2,529    389.2
clock tree    ``remap*``             157      15.1
clock tree    ``macro_clock*``       20       5.2
clock tree    ``macro_feed*``        8        2.6
clock tree    ``macro_group*``       8        2.6
clock tree    ``macro_relay*``       5        1.6
global route  ``rebuffer*``          2,129    168.7
global route  ``remap*``             1,201    137.9
global route  ``load_slew*``         225      27.5
global route  ``hold*``              72       5.7
routed ECO    ``hold*``              445      28.7
routed ECO    ``load_slew*``         16       1.4
routed ECO    ``clkslew*``           10       2.6
total                                134,582  21,273.3
============  =====================  =======  ========

Counted: 284,756 components less 150,154 tap, filler and decap cells (DECAP 83,784, FILLER 56,340, TAPCELL
10,030) and 20 macros (30,515.5 um2 by LEF) leave 134,582, as the report's placed_cells. Synthesis reports
84,387 cells, 20 of them macros, and its netlist flattens to as many; 82,066 of them are in the final
layout.

The layout keeps 82,046 of the synthesis standard cells and adds 52,536, which take 4,742 um2, 22% of
the cell area. The largest groups are ``rebuffer*`` (22,328, of them 20,199 from the setup repair after
the tree), ``load_slew*`` (16,926, nearly all from the slew repair at placement) and ``hold*`` (7,942, of
them 7,425 after the tree). The clock tree adds 2,580 cells. Synthesis reports 84,387 cells in
``synth/results.txt`` and ``cell_usage.txt``, the 20 macros included, which leaves 84,367 standard cells
(sign-off's ``synth_cells``). 2,321 of them are not in the final layout, and 819 of those are the
synthesis buffers that placement removed.

Logic cells added and removed by each step (stage DEFs)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the same stage DEFs. A step adds or removes a cell when its name appears or disappears between
one stage DEF and the next.

==============  ======  =======  =================
step            added   removed  logic cells after
==============  ======  =======  =================
synthesis                        84,367
floorplan       79      2        84,444
placement       21,698  883      105,259
clock tree      31,498  3,949    132,808
global route    3,627   2,324    134,111
detailed route  0       0        134,111
routed ECO      471     0        134,582
==============  ======  =======  =================

Placement and the clock tree step add 53,196 of the 57,373 cells that the steps add, and 7,158 cells are
removed on the way.

Inserted buffers by the driver they serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the NETS of the final DEF. The driver of a net is the pin whose direction is OUTPUT in the LEF,
or an input port. For every buffer and inverter that layout inserted off the clock network we walked back
through other inserted buffers to the first driver that layout did not insert, the root, and ``trees``
counts the roots of a group. Roots are grouped by register bus with the bit indices taken out, by port,
or by the hierarchy of a logic gate (``u_window/logic``). The flops of synthesis have a QN output only,
so many register outputs pass through a synthesis inverter, and a root on such an inverter counts for the
register behind it.

=================================  =======  ======  ==============  =============  =========  =====
root driver                        buffers  trees   ``load_slew*``  ``rebuffer*``  ``hold*``  other
=================================  =======  ======  ==============  =============  =========  =====
``u_window/g_wdata[*].wdata[*]``   5,410    1,070   2,165           3,159          86         0
``u_crossbar/carry_words[*]``      4,100    1,023   2,064           2,014          22         0
``g_lane[*].u_filter/logic``       3,514    2,320   42              3,372          17         83
``port scan_en``                   3,314    1       2,198           1,114          1          1
``u_crossbar/carry_select[*]``     2,774    256     1,639           1,127          8          0
``u_window/logic``                 2,643    1,537   562             1,338          743        0
``u_fill/beat_data[*]``            1,648    519     895             697            56         0
``port fill_data[*]``              1,552    512     1               3              1,036      512
``u_fill/g_entry[*].data[*]``      1,450    912     77              1,134          239        0
``u_fill/select_odd[*]``           1,349    16      903             443            3          0
``u_fill/select_even[*]``          1,329    16      868             460            1          0
``u_window/footprint[*]``          1,270    1,046   243             144            883        0
``port quad_data[*]``              921      291     135             125            370        291
``u_crossbar/tap_ctx[*]``          910      207     219             564            126        1
``u_writeback/logic``              900      587     356             415            123        6
``g_lane[*].u_test/logic``         824      479     52              729            40         3
``u_fill/logic``                   784      379     300             342            141        1
``u_reproject/input_quad[*]``      684      237     420             227            37         0
``u_writeback/port_data[*]``       616      128     322             293            1          0
``u_reproject/logic``              565      236     203             302            60         0
``u_fill/even_word[*]``            549      477     42              126            381        0
``u_fill/odd_word[*]``             511      390     85              109            317        0
``u_writeback/drain_data[*]``      458      259     59              50             108        241
``port shade_data[*]``             453      128     85              106            152        110
``u_window/g_capture[*].word[*]``  434      318     146             243            45         0
other 219 groups                   9,843    6,064   2,845           3,692          2,946      360
total                              48,805   19,408  16,926          22,328         7,942      1,609
=================================  =======  ======  ==============  =============  =========  =====

Buffers and inverters inserted by layout off the clock network, walked back through each other to the
first driver that layout did not insert. Other: ``input*`` 959, ``output*`` 428, ``remap*`` 222.

Of these, 12,583 buffers hang on a synthesis inverter or buffer of a register or macro output and are
counted for that register or macro.

Buffers by the kind of root: register 19,683, synthesis buffer or inverter 16,720, port 6,647, synthesis
logic 5,602, remap* logic 145, macro 8.

The 48,805 inserted buffers serve 19,408 roots. The window's write data registers (``g_wdata``) carry
the largest group, 5,410 buffers in 1,070 trees. The crossbar's ``carry_words`` (4,100) and
``carry_select`` (2,774), the filter lanes' logic (3,514, nearly all from setup repair) and ``scan_en``
(3,314 buffers in a single tree) follow. The fill buffer's selects have few roots with deep trees, 16
roots and about 84 buffers on each for ``select_odd`` and ``select_even``. Most large groups hold both
slew and setup buffers, while the hold cells gather on the input ports and a few register groups.

Routed wire by net class
~~~~~~~~~~~~~~~~~~~~~~~~

Read from the routed NETS of the final DEF, as the sum of the segment lengths of each net on M2 to M7
(``UNITS DISTANCE MICRONS 1000``). A net is classed by its driver: the clock network of the power table,
the trees of the ``scan_en`` and ``test_mode`` ports through inserted buffers, the name prefix of an
inserted driver, or the kind of a synthesis driver.

=========================  =======  =========  ======
nets                       count    wire um    share
=========================  =======  =========  ======
driven by ``load_slew*``   14,669   452,716    30.6%
driven by ``rebuffer*``    21,203   376,152    25.4%
driven by synthesis logic  56,021   185,283    12.5%
driven by registers        28,345   168,297    11.4%
clock                      2,675    116,134    7.9%
driven by macros           4,608    97,957     6.6%
scan_en tree               3,315    28,937     2.0%
input ports                1,052    22,944     1.6%
driven by ``input*``       958      10,281     0.7%
driven by ``output*``      428      7,924      0.5%
driven by ``hold*``        7,941    5,502      0.4%
test_mode tree             71       3,629      0.2%
driven by ``remap*``       1,358    3,150      0.2%
driven by tie cells        15       16         0.0%
total                      142,659  1,478,924  100.0%
=========================  =======  =========  ======

Nets driven by ``load_slew*`` and ``rebuffer*`` carry 828,868 um, 56% of the routed wire. This is the
wire that each buffer drives, and an unbuffered net would also have to reach its loads, so it is not wire
that the buffers add. The clock takes 116,134 um (7.9%), and the ``scan_en`` tree 28,937 um on 3,315 nets.

Wire length against the report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===========  ===========  ==========
layer  DEF um       report um    difference
=====  ===========  ===========  ==========
M2     149,006.5    149,006.5    +0.0
M3     307,575.9    307,575.9    +0.0
M4     277,055.0    277,055.0    +0.0
M5     284,653.9    284,653.9    +0.0
M6     310,883.2    310,883.2    +0.0
M7     149,749.2    149,749.2    +0.0
total  1,478,923.8  1,478,923.8  -0.0
=====  ===========  ===========  ==========

Our sum equals the report's ``wire_length_um`` (1,478,924 um) on every layer to the printed 0.1 um.

Hold cells by the pins they feed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the final DEF. From each ``hold*`` cell we followed the net forward, through other inserted
buffers, to the pins that it feeds, and named them by cell kind and pin.

===========================  ==========  ======
endpoint pins                hold cells  share
===========================  ==========  ======
register D                   6,617       83.3%
register SI                  723         9.1%
output port                  241         3.0%
logic input                  215         2.7%
macro wd_in[*]               74          0.9%
macro addr_in[*]             31          0.4%
logic input and register SI  29          0.4%
macro we_in                  6           0.1%
macro ce_in                  3           0.0%
logic input and macro ce_in  2           0.0%
register SE                  1           0.0%
total                        7,942       100.0%
===========================  ==========  ======

Of the 7,942 hold cells, 6,617 (83%) end at register data pins and 723 at scan inputs. 241 end at
output ports and 114 only at macro inputs. Together they take 552 um2 and 0.90 mW.

Hold cells by root driver
~~~~~~~~~~~~~~~~~~~~~~~~~

Roots as in the buffer table, with the ports grouped by the first word of their name.

=============================  ==========  ============================================================
root driver                    hold cells  endpoints
=============================  ==========  ============================================================
``fill_* ports``               1,036       register D 1,036
``u_window/footprint[*]``      883         register D 842, logic input 21, register SI 17
``u_window/logic``             743         register D 730, macro wd_in[*] 4, logic input 4
``u_fill/even_word[*]``        381         register D 365, logic input 9, register SI 5
``quad_* ports``               370         register D 370
``u_fill/odd_word[*]``         317         register D 283, register SI 21, logic input 11
``u_window/read_ctx[*]``       292         register D 280, register SI 6, logic input 5
``u_window/macro_ctx[*]``      280         register D 270, register SI 8, logic input and register SI 2
``u_fill/g_entry[*].data[*]``  239         register SI 239
``u_window/footprint_ctx[*]``  212         register D 202, logic input 7, register SI 2
``u_window/capture_ctx[*]``    202         register D 190, register SI 6, logic input 4
``u_crossbar/carry_ctx[*]``    200         register D 197, register SI 2, logic input 1
``u_window/request_ctx[*]``    198         register D 182, register SI 9, logic input 6
``shade_* ports``              152         register D 152
``u_fill/logic``               141         register D 141
other 102 groups               2,296
total                          7,942
=============================  ==========  ============================================================

The input port groups ``fill_*``, ``quad_*`` and ``shade_*`` take 1,558 hold cells, every one of them on
a register D pin. The window's ``footprint`` registers (883) and logic (743) and the fill buffer's
``even_word`` and ``odd_word`` (698) are the largest groups inside the block, and 239 hold cells sit on
scan links from the fill entries' data.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

From the log of the clock tree step of the same build. The tree builder put the ``gpu_clk`` registers at
320.7 to 339.5 ps at SS (18.8 ps apart) and the ``reg_clk`` registers at 76.0 to 76.9 ps. The timer reads
a wider spread, 200.6 to 377.4 ps at SS and 130.3 to 241.7 ps at FF, because the 20 macro clock pins are
held off the tree and fed earlier, and ``gpu_clk`` reaches a clock gate 216.5 ps before its last register.
After the tree and before repair, setup at SS read -674.1 ps (TNS -430.3 ns) and hold at FF -53.6 ps. After
the repair of that step they read -48.6 ps and +6.1 ps. On the routed layout sign-off reads a mean
``gpu_clk`` arrival of 334.5 ps at SS (``report.json``).

What the tables point at
------------------------

* The largest single cost is the clock pins of the 20 macros, 72.60 mW or 41% of the block. Their Liberty
  energy is charged on every clock edge, whether ``ce_in`` is high or not, and the window's 16 macros have
  ``ce_in`` high in only 9% to 43% of the workload's cycles.
* The fixed macro figure (28.00 mW) depends only on the number of macros.
* Registers take 27.14 mW, the next largest row after the macros.
* In cells, the repair steps are the largest cost. Their 49,941 buffers and rebuilt gates are 37% of the
  logic cells and 4,338 um2 of area, and take 20.5 mW. The slew repair at placement and the setup repair
  after the tree make most of them.
* The buffer trees gather on a few wide register buses (``g_wdata``, ``carry_words``, ``carry_select``,
  ``beat_data``, the fill buffer's entries and selects) and on ``scan_en``.
* Nets driven by the repair buffers carry 56% of the routed wire.
* The clock tree takes 13.2 mW, 74% of it on levels 10 to 12.
* The 7,942 hold cells are many but cost 0.90 mW, and 1,558 of them sit between the fill, quad and shade
  ports and their registers.

Where the setup repair after the tree comes from
------------------------------------------------

We read run 18's paths right after the tree, before any repair, by the layout tool's report of each
failing register bus, which splits a path's time into logic, buffers, wire and clock skew (setup at SS,
estimated wires). The worst buses:

===================================================  ======  =========  ======  =======  =====  =====
end bus, from                                        slack   TNS        skew    buffers  wire   logic
===================================================  ======  =========  ======  =======  =====  =====
``u_fill/even_word``, from ``select_even``           -674.1  -123.0 ns  -44.8   951.3    146.7  139.0
``u_fill/odd_word``, from ``select_odd``             -635.4  -111.4 ns  -34.6   875.5    132.5  186.5
``u_crossbar/tap_records``, from ``carry_select``    -252.0  -40.3 ns   -60.3   558.9    68.9   156.9
``g_lane[2].u_filter/row_bottom``, from ``tap_ctx``  -459.5  -14.2 ns   -65.8   512.5    49.2   464.4
``u_writeback/drain_data``, from ``skid_select``     -220.2  -11.3 ns   -39.1   681.3    47.0   67.0
``u_reproject/u_config_bank0_gate`` enable           -403.1  -0.4 ns    -161.7  73.5     392.2  64.4
``u_fill/g_entry[14].u_gate`` enable                 -357.0  -0.4 ns    -232.3  0.0      298.8  319.0
===================================================  ======  =========  ======  =======  =====  =====

Times are in ps. The skew column is the capture clock's arrival less the launch clock's, the grade's
derate on the branches that the two do not share included. The 101 failing buses sum to -430.3 ns.

Most of the loss is the buffer chains that slew repair grew at placement on the wide selects, not the
tree. The fill buffer's selects alone, 1,009 failing ends through 15 or 16 buffers each, make 234 ns of
the 430 ns, and the register paths lose 35 to 70 ps to skew and derate. The clock gates' enables are
where the tree costs most (160 to 230 ps of skew, because a gate is reached 200 to 240 ps before its
registers), but they are few ends. The setup repair then rebuilt the buffer trees of whole nets, on paths
that met as well, which is where the 18,000 to 26,000 buffers of every run came from. Its buffering pass
is what we cut. The gates' enables were left as they are. Paths before the tree were not read again.

Changes
-------

Each change below names the rows of the tables above that it aims at. The trials on the clock tree step
that led to them are in the next section, and their figures are read at the end of that step, before
global routing.

Macro clock gates (RTL, ``sram_64x256`` and ``sram_256x128``)
  Aimed at the macro clock pins, 72.60 mW. Each wrapper gates its macro's clock with the registered chip
  enable that already drives ``ce_in``, and ``test_mode`` opens the gate. The layout takes each gate off the
  tree in place of the macro's clock pin, places it at the pin with a BUFx12f to the pin, and hangs it on
  the early feeder as before, chosen 105 ps ahead of the launch registers at FF instead of 85 ps to pay
  for the gate (``flow/clock_tree.tcl``, ``flow/clock_repair.tcl``). The gate is sized from the RTL's ICGx1
  to ICGx3, because the legalizer set one gate 11 um from its pin buffer in the crowded channel and the
  ICGx1 drove that wire at 68 ps. Feeders and relays are BUFx24, because run 19's 108 um from the
  writeback's feeder to its relay reached 50.4 ps at SS with BUFx16f.

SLVT clock tree (``flow/clock_tree.tcl``)
  Aimed at the cause of the register copies' deep tree (``buffering.rst``) and at the insertion delay. The
  tree builder picks its own cells unless given a list, and on the placement of the RTL with the copies it
  built the whole tree of RVT buffers (3,354 of them, 516 to 533 ps at SS, and ``reg_clk`` 118 ps against
  76 ps). Run 18's tree was SLVT and LVT. With the list given, that placement gives 309 to 330 ps in SLVT
  and 383 to 397 ps in LVT. The tree is now built of SLVT buffers from BUFx4f to BUFx16f.

Setup repair without its buffering pass (``flow/hold_repair.tcl``)
  Aimed at the ``rebuffer*`` row, 20,199 cells after the tree. The repair's buffering pass rebuilt the
  buffer trees of whole nets, on paths that met as well as on those that failed. Without it the repair
  still splits nets where it must, and ends with better slack.

``scan_en`` tree (``flow/enable_tree.tcl``)
  Aimed at the 3,314 buffers on ``scan_en``. Both sign-off modes hold ``scan_en`` by case analysis, so only
  its slew and load bind. A placed tree of leaves of up to 48 pins within 70 um, with up to eight buffers
  a level above, takes 1,222 buffers in six levels and is kept from later repair.

Chain ends (``flow/scan_reorder.tcl``)
  Not aimed at a row: run 19 failed sign-off's port skew on the last flop of chain 18
  (``u_fill/even_word[333]``, which drives ``scan_out[18]``), 58.3 ps from the mean arrival at SS against
  37.0 ps. The routed ECO had put two slew buffers in series on its gated branch. Each chain now starts and
  ends on a single flop of an ungated leaf whose arrival is nearest the mean of its clock.

The register copies of ``buffering.rst`` were not taken into the RTL. With the SLVT tree they gave the
normal tree, but no fewer cells and no better slack than the frozen selects (trials below).

Trials on the clock tree step
-----------------------------

Each trial starts from a saved placement and runs the clock tree step with its repairs, or, where the
setting acts on placement, placement too. Cells are counted as sign-off counts them, without taps, end
caps, fill and macros. Latency is the tree builder's range at SS, and setup and hold are the flow's
figures at the end of the step (setup at SS on estimated wires, TNS in ps). Run 18's own step is the first
row.

==========================================  ==========  ============  =========  ========  ==========
trial                                       cells       tree latency  setup WNS  TNS       hold cells
==========================================  ==========  ============  =========  ========  ==========
run 18 as built                             132,808     321-340 ps    -48.6 ps   -588      7,076
run 18, SLVT tree                           130,527     303-329 ps    -26.2 ps   -682      6,048
run 18, LVT tree                            134,911     419-433 ps    -82.3 ps   -12,790   9,967
run 18, SLVT tree, no buffering pass        122,922     303-329 ps    -11.2 ps   -27       6,285
copies, builder's choice (all RVT)          141,141     516-533 ps    -110.3 ps  -54,725   15,117
copies, LVT tree                            133,076     383-397 ps    -58.4 ps   -3,815    7,839
copies, SLVT tree                           132,340     309-330 ps    -37.4 ps   -1,666    6,126
copies, SLVT, no buffering pass             123,638     309-330 ps    -17.3 ps   -39       6,263
copies, SLVT, no buffering, price 0.2       123,470     309-330 ps    -26.0 ps   -54       6,283
copies, SLVT, price 0.2 (buffering on)      130,938     309-330 ps    -22.8 ps   -310      6,081
copies, gates, SLVT, no buffering (k1)      124,771     317-332 ps    -65.3 ps   -3,971    8,004
run 19 (gates, SLVT, no buffering, tree)    122,700     295-319 ps    -35.9 ps   -414      5,900
run 19, setup moves without buffering       121,366     295-319 ps    -35.0 ps   -72       5,944
run 19, placement density 0.66              119,965     284-309 ps    -10.5 ps   -11       7,055
m4 (see below)                              116,906     298-322 ps    -38.9 ps   -867      5,360
m4, density 0.66                            118,079     302-328 ps    -9.5 ps    -28       5,985
m4, density 0.72                            119,138     323-339 ps    -11.7 ps   -35       6,796
m4 at placement only                        122,441     323-338 ps    -55.8 ps   -5,041    6,615
m4, tree leaves at 45 ps                    119,672     294-317 ps    -30.8 ps   -84       6,624
m4, full buffer choice                      117,555     295-319 ps    -13.4 ps   -27       5,064
m4, price 0.5                               117,051     298-322 ps    -34.8 ps   -84       5,336
run 19, full buffer choice                  121,929     293-316 ps    -12.7 ps   -29       5,562
run 19, tree cells 60 um apart at most      124,014     323-339 ps    -31.1 ps   -96       6,923
run 19, tree cells 90 um apart at most      124,388     340-359 ps    -30.7 ps   -98       7,570
run 19, tree leaves at 36 ps                126,295     317-331 ps    -21.6 ps   -84       7,478
run 19, clock nets aimed at 42 ps           121,821     304-328 ps    -32.3 ps   -75       6,609
==========================================  ==========  ============  =========  ========  ==========

"m4" is run 19 with setup moves without buffering and signal wires estimated on M4. "No buffering pass"
is setup repair with ``-skip_buffering``, "setup moves without buffering" gives it only
sizing, pin swaps, Vt swaps, rebuilt logic and buffer removal, "price" is the repair's area price of 1% of
the period (default 1.2), "full buffer choice" lets slew and setup
repair choose among all buffers (``-disable_buffer_pruning``), and "M4" estimates signal wires on M4
(20.3 ohm/um) instead of the platform's 32.3 ohm/um.

Two repair settings did not help on run 18's placement and are not in the table: a repair that gives
slack beyond the target for area and power inserted 24,780 buffers against 24,150 and ended at
-34.1 ps, and power recovery after the repair changed nothing, because it acts only once setup is met.
A repair limited to a few cells at a time left setup at -449 ps on the copies'
placement and at -634 ps on run 18's.

The SLVT tree and the repair without its buffering pass took 10,000 cells off the step and improved its
slack, and the copies took none. The M4 estimate took another 5,800 cells off the step, but its runs did not
close in the routed ECO: run 19 with M4 and both the placement and the tree step on it ended the ECO at
-1.0 ps setup and -9.8 ps hold after four rounds, the hold repair padding scan links in the window's
capture registers (``g_capture[*].word``) that the next round's routes undid, and with the full buffer
choice added it read -1.4 ps and -7.1 ps after its first round. With M4 at placement alone the step lost
most of the gain and the layout ended at 128,595 cells. Run 19's configuration without M4 closes in the
ECO. A higher placement density cut cells with the platform's estimate (119,965 at 0.66) but not with M4,
and it raised global-route overflow (172 tracks at 0.66 with M4).

Runs 19 and 20
--------------

Run 19 is the first layout with the macro clock gates, the SLVT tree, the repair without its buffering
pass and the ``scan_en`` tree. The whole sign-off ran on it and failed two checks: the record, whose
figures had moved, and port skew, at the last flop of chain 18 (58.3 ps from the mean arrival at SS
against 37.0 ps, above). Its other figures: 123,741 cells, 126.3 mW, setup +1.1 ps at SS, hold +7.1 ps
at FF. Our clock tree check read 50.4 ps at the writeback feeder's relay. Run 20 adds the chain ends, the
BUFx24 feeders and relays, and the ECO round that waits for data slew. It is the layout of release 1.3.

=========================================  ==============  ==============  ==============
figure                                     run 18          run 19          run 20
=========================================  ==============  ==============  ==============
sign-off verdict                           PASS            FAIL (clocks)   PASS
logic cells (sign-off's count)             134,582         123,741         124,280
cell area                                  21,273 um2      20,677 um2      20,834 um2
power at the workload, TT                  175.3 mW        126.3 mW        127.9 mW
macro power (Liberty and fixed figure)     103.8 mW        56.0 mW         56.0 mW
clock network power                        13.2 mW         13.2 mW         13.4 mW
setup at SS (sign-off)                     +3.1 ps         +1.1 ps         +6.9 ps
hold at FF (sign-off)                      +2.5 ps         +7.1 ps         +6.5 ps
port register skew at SS                   19.2 ps         58.3 ps         26.2 ps
mean gpu_clk arrival at SS, FF             334.5, 212.3    312.2, 198.6    314.3, 200.1 ps
tree builder's latency at SS               321-340 ps      295-319 ps      295-319 ps
static IR drop                             1.87%           2.73%           2.15%
routed wire                                1.479 m         1.467 m         1.472 m
global-route overflow                      12 tracks       98 tracks       96 tracks
=========================================  ==============  ==============  ==============

Against release 1.2, run 20 takes 47.4 mW (27%) less power and has 10,302 (7.7%) fewer logic cells, with
more setup and hold slack. The macros' clock pins fell from 72.60 to 24.79 mW. The 124,280 cells miss
the 115,000 that the release aimed at. What is left of the layout's cells is the slew repair at placement
(15,963 ``load_slew*``, 36% of the routed wire on their nets), the setup repair (9,780 ``rebuffer*`` and
2,488 rebuilt cones after the tree) and 7,485 hold cells, 1,141 of them on the ``fill_data`` inputs. The
trials above that cut further (the M4 estimate) did not close in the routed ECO.

Global-route overflow rose from 12 tracks on run 18 to 96 on run 20. Most of it is in the top rows over
bank 0's macro column, where the fill buffer, the quad input registers and the writeback's port registers
in the west strip reach channel A on M6 (64 nets from ``u_reproject/input_quad`` to ``sample_fields``, 45
from ``u_fill/beat_data`` to the entries and 30 from ``u_writeback/port_data``), and at the south end of
channel B as before. The router finishes with no fault. The count is very sensitive to the placement: the
same netlist and scripts at placement densities 0.56, 0.60, 0.62, 0.63, 0.64, 0.65, 0.66 and 0.67 ended
global routing at 74, 96, 175, 25, 140, 14, 217 and 161 tracks, and the densities with the fewest tracks
did not close hold at the fill inputs or setup in the routed ECO (0.65: hold -2.0 ps at
``u_fill/beat_data[436]``, 0.63: setup -6.8 ps). It stays open, and worse than on release 1.2.

Release 1.3 (run 20) breakdown
------------------------------

Printed by ``scripts/recovery_breakdown.py`` with the command above, on the build of run 20 and its whole
sign-off run (the run that wrote ``runs/signoff.csv``). Three of its tables are shown.

===============================  =======  ======  ===============  ======
group                            cells    mW      of it switching  share
===============================  =======  ======  ===============  ======
macros (20), Liberty             20       28.01   0.53             21.9%
macros, fixed figure                      28.00                    21.9%
gpu_clk tree, level 1            1        0.02    0.01             0.0%
gpu_clk tree, level 2            1        0.03    0.02             0.0%
gpu_clk tree, level 3            3        0.09    0.05             0.1%
gpu_clk tree, level 4            7        0.13    0.06             0.1%
gpu_clk tree, level 5            8        0.17    0.09             0.1%
gpu_clk tree, level 6            19       0.24    0.11             0.2%
gpu_clk tree, level 7            56       0.41    0.22             0.3%
gpu_clk tree, level 8            141      0.70    0.35             0.5%
gpu_clk tree, level 9            190      1.17    0.69             0.9%
gpu_clk tree, level 10           561      3.25    2.01             2.5%
gpu_clk tree, level 11           1,143    3.46    2.18             2.7%
gpu_clk tree, level 12           393      1.73    1.05             1.4%
gpu_clk tree, level 13           128      0.87    0.58             0.7%
gpu_clk tree, level 14           22       0.20    0.12             0.2%
gpu_clk tree, level 15           11       0.12    0.09             0.1%
reg_clk tree                     11       0.02    0.00             0.0%
macro clock buffers              39       0.58    0.27             0.5%
clock gates                      113      0.16    0.05             0.1%
registers                        28,345   28.07   2.73             21.9%
inserted ``load_slew*``          16,341   11.67   7.92             9.1%
inserted ``rebuffer*``           10,022   4.16    3.21             3.3%
inserted ``remap*``              2,837    1.05    0.45             0.8%
inserted ``hold*``               7,485    0.94    0.37             0.7%
inserted ``input*``              976      0.40    0.20             0.3%
inserted ``output*``             417      0.30    0.21             0.2%
inserted ``scan_en_tree*``       1,222    0.01    0.00             0.0%
synthesis buffers and inverters  17,264   3.76    3.03             2.9%
synthesis logic                  36,510   8.17    3.41             6.4%
tie cells                        14       0.00    0.00             0.0%
tap, decap and filler            149,151  0.00    0.00             0.0%
total                            273,451  127.90  30.02            100.0%
===============================  =======  ======  ===============  ======

==============  =====================  =======  ========
step            cells                  count    area um2
==============  =====================  =======  ========
synthesis       logic                  36,510   4,938.1
synthesis       registers              28,345   10,789.2
synthesis       buffers and inverters  17,264   853.0
synthesis       clock gates            113      30.2
floorplan       tie cells              14       0.6
placement       ``load_slew*``         15,963   1,796.7
placement       ``scan_en_tree*``      1,222    203.1
placement       ``input*``             976      78.7
placement       ``output*``            417      32.6
clock tree      ``rebuffer*``          9,780    755.0
clock tree      ``hold*``              6,919    493.1
clock tree      ``clkbuf*``            2,685    400.0
clock tree      ``remap*``             2,488    311.8
clock tree      ``macro_clock*``       20       5.2
clock tree      ``macro_feed*``        7        3.1
clock tree      ``macro_group*``       7        2.2
clock tree      ``macro_relay*``       5        2.2
global route    ``load_slew*``         361      39.5
global route    ``remap*``             349      40.4
global route    ``hold*``              243      22.0
global route    ``rebuffer*``          242      13.2
detailed route  ``hold*``              301      18.1
detailed route  ``load_slew*``         16       1.4
detailed route  ``clkslew*``           10       2.6
routed ECO      ``hold*``              22       1.3
routed ECO      ``load_slew*``         1        0.1
total                                  124,280  20,833.6
==============  =====================  =======  ========

===================================  =======  ======  ==============  =============  =========  =====
root driver                          buffers  trees   ``load_slew*``  ``rebuffer*``  ``hold*``  other
===================================  =======  ======  ==============  =============  =========  =====
``u_crossbar/carry_words[*]``        3,457    1,023   2,138           1,279          40         0
``u_window/g_wdata[*].wdata[*]``     3,129    1,057   1,738           1,131          260        0
``u_window/logic``                   2,381    1,370   1,038           725            618        0
``u_crossbar/carry_select[*]``       2,139    256     1,671           455            13         0
``port fill_data[*]``                1,675    512     14              8              1,141      512
``u_fill/beat_data[*]``              1,294    513     752             443            99         0
``port scan_en``                     1,226    1       1               2              0          1,223
``u_fill/select_odd[*]``             1,178    16      954             224            0          0
``u_fill/select_even[*]``            1,160    16      894             266            0          0
``u_fill/g_entry[*].data[*]``        1,098    753     148             597            353        0
``u_writeback/logic``                1,059    629     540             288            222        9
``port quad_data[*]``                910      291     159             37             423        291
``u_window/footprint[*]``            877      655     393             130            354        0
``u_fill/logic``                     850      421     383             377            90         0
``u_fill/even_word[*]``              766      516     303             79             384        0
``u_fill/odd_word[*]``               733      483     386             139            208        0
``g_lane[*].u_filter/logic``         687      526     50              359            33         245
``u_reproject/input_quad[*]``        671      222     438             192            34         7
``u_crossbar/tap_ctx[*]``            638      159     290             318            29         1
``u_writeback/transport_data[*]``    593      130     321             266            6          0
``u_window/g_capture[*].word[*]``    583      467     351             172            60         0
``g_lane[*].u_filter/remap* cells``  471      470     0               4              0          467
``port shade_data[*]``               441      128     102             50             163        126
``u_reproject/logic``                382      176     209             122            49         2
``u_crossbar/tap_records[*]``        369      342     119             231            19         0
other 217 groups                     8,457    5,374   2,949           2,128          2,887      493
total                                37,224   16,506  16,341          10,022         7,485      3,376
===================================  =======  ======  ==============  =============  =========  =====

What was not measured or met
----------------------------

* The power is sign-off's, at TT on the workload. Its activity comes from a simulation without cell
  delays, so glitches are left out. We timed and simulated nothing again.
* Switching power is counted for the cell that drives a net, so a buffer's row holds the charge of the
  wire it drives. Removing a buffer would not remove all of it, and how much would remain was not
  estimated.
* The clock tree figures are those of the tree step, before global routing and the ECO. On the routed
  layout only sign-off's arrival and skew were read.
* A clock level counts the clock gates on the path as well as the buffers and inverters.
* The tree table counts a root on a synthesis inverter for the register behind it, which
  ``buffering.rst`` did not do, so its run 13 figures and these cannot be compared row by row.
* Run 18 was read before the changes and run 20 after them, each on its own build.
* The 115,000-cell target is missed: run 20 has 124,280 cells (above).
* Global-route overflow is worse than on release 1.2 (above).
* The ``scan_en`` tree is kept from repair, so the routed ECO cannot mend a slew miss on it. Run 20's
  tree passes sign-off's slew check, but the trial at placement density 0.67 left a tree pin at 158.9 ps
  after routing (``scan_en_tree_0_632/A``).
* The clock gates' enables, which lose 160 to 230 ps to the tree, were not restructured.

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

What was not measured
---------------------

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
* Only run 18 was read.

Hand-off views of runs 13 to 15, 18 and 20 to 24
================================================

The views are written by ``make views`` from the final database of a build and read back by
``make views-check``. They sit in ``build/views`` with a ``views.sha256`` of every file. This record
gives the views of run 24 (releases 1.4 and 1.4.1) first, then those of runs 23, 22, 21, 20, 18, 15, 14
and 13.

Run 18 is the layout of release 1.2, run 15 with the routed ECO timed on sign-off's extraction
(runs/hold_margin.rst). It holds 134,582 cells. Run 15 is the layout of release 1.1, run 14 with the
clock-tree slew repair in the routed ECO (commit 4b800dc). It holds 134,458 cells and 6 more clock
buffers than run 14. Run 14 is the layout of release 1.0, built by the scripts of commit 42e3902 from the
same RTL as run 13, with 134,236 cells and M8 supply straps 1.2 um wide at a 4.8 um pitch for each rail.
Run 13 is the layout that run 13's scripts build (133,112 cells, RTL ``5f6278b90adc``). Run 13's own
views had been written by the flow's abstract step, which overwrote the flow's final SDC, and were never
read back.

Run 24 read-back (releases 1.4 and 1.4.1)
-----------------------------------------

Run 24 is the layout of release 1.4 in place of run 23. It keeps run 23's placement, spare cells and clock
tree, builds the power grid's stacks from M5 to M8 with two rows of cuts before global routing
(runs/congestion.rst), and its timing ECO gives late paths smaller hold buffers and puts relay buffers
behind a clock gate. It holds 131,905 cells. ``make views`` and ``make views-check`` ran on the work build
whose final DEF ``signoff/base.sha256`` names. Every check passed:

==========================  ==================================================================
check                       result on run 24 (release 1.4)
==========================  ==================================================================
LEF pins and outline        1,563 signal pins equal in LEF, DEF and GDS; outline 336.690 x
                            225.180 um; supply pins on M8 (46 VDD, 47 VSS) and M9 (28 each)
netlists                    131,925 instances alike in both, and 145,979 taps, fill and decap
                            cells in the physical netlist only
constraints                 func read back setup +7.1 ps and hold +12.3 ps at SS, as sign-off
                            reads run 24, and shift +5,339.6 ps and +23.8 ps
timing models, SS           60 ports, largest difference 4.59 ps, all pessimistic
timing models, FF           60 ports, largest difference 4.76 ps, all pessimistic
netlist view equivalence    EQUIVALENT to the RTL
==========================  ==================================================================

With the views' own constraints, whose inputs have no driving cell, the block reads setup +21.9 ps and hold
-1.2 ps at SS, and setup +147.9 ps and hold +1.0 ps at FF (``VIEW slow`` and ``VIEW fast`` lines). The
worst hold at SS is at the register of a shade input, ``u_writeback/port_data[79]``. Run 23 read setup +8.6 ps and hold
-1.8 ps at SS, and hold -1.4 ps at FF. The integration notes give the chip this figure.

Release 1.4.1 is run 24 with the metal-only ECO of runs/eco.rst (trial 8), which uses 59 spares, touches
99 nets and puts bank 1's enable on the OA21 of cluster l22. ``make eco-views`` wrote its views into
``build/views_eco`` and read them back. The pins, netlists, constraints and timing models passed as on
release 1.4: the same 1,563 pins and 131,925 instances, func read back setup +8.2 ps and hold +13.5 ps at
SS, as sign-off reads release 1.4.1, shift +5,337.6 ps and +23.8 ps, and timing models within 4.58 ps at
SS and 4.75 ps at FF of the block, all pessimistic. With the views' own constraints the block reads setup
+11.4 ps and hold -3.4 ps at SS, and setup +147.8 ps and hold +0.9 ps at FF. The worst hold at SS is
again ``u_writeback/port_data[79]``, 2.2 ps below release 1.4. The quad group now has 293 timed inputs,
``quad_data[292]`` among them, whose arcs the integration notes give. Its latest arrival and hold stay
those of release 1.4 (713.8 and 259.7 ps at SS, 739.7 and 178.9 ps at FF).

The netlist view of release 1.4.1 is EQUIVALENT to the patched RTL (exit 0). In its copy of the netlist
the check gives the five spare flops that hold the new registers the names of those registers
(tools/README.rst), and the registers stay free, so a wrong name would leave the check undecided. The
log gives no run time for the check.

Run 23 read-back (releases 1.4 and 1.4.1)
-----------------------------------------

Run 23 is the layout of release 1.4, run 22's netlist and flow with 1,965 spare cells, and 131,841 cells.
``make views`` and ``make views-check`` ran on the work build whose final DEF ``signoff/base.sha256``
names, which the release's ``make signoff`` checks against its own build. Every check passed:

==========================  ==================================================================
check                       result on run 23 (release 1.4)
==========================  ==================================================================
LEF pins and outline        1,563 signal pins equal in LEF, DEF and GDS; outline 336.690 x
                            225.180 um; supply pins on M8 (46 VDD, 47 VSS) and M9 (28 each)
netlists                    131,861 instances alike in both, and 146,886 taps, fill and decap
                            cells in the physical netlist only
constraints                 func read back setup +0.1 ps and hold +11.4 ps at SS, shift
                            +5,302.9 ps and +22.3 ps, as sign-off reads them
timing models, SS           60 ports, largest difference 4.43 ps, all pessimistic
timing models, FF           60 ports, largest difference 4.66 ps, all pessimistic
netlist view equivalence    EQUIVALENT to the RTL
==========================  ==================================================================

With the views' own constraints, whose inputs have no driving cell, the block reads setup +8.6 ps and hold
-1.8 ps at SS, and hold -1.4 ps at FF (``VIEW slow`` and ``VIEW fast`` lines). Release 1.3.2 read +0.1
and +1.8 ps there. The integration notes give the chip this figure.

Release 1.4.1 is run 23 with the metal-only ECO (runs/eco.rst). ``make eco-views`` wrote its views into
``build/views_eco`` and read them back. The pins, netlists, constraints and timing models passed as on
release 1.4: the same 1,563 pins and 131,861 instances, func read back setup +0.9 ps and hold +12.2 ps at
SS, timing models within 4.43 ps at SS and 4.66 ps at FF of the block. With the views' own constraints the
block reads setup +7.0 ps and hold +1.0 ps at SS, and hold -1.1 ps at FF. The quad group now has 293 timed
inputs, ``quad_data[292]`` among them, whose arcs the integration notes give. The equivalence of the
netlist view with the patched RTL, by our own check, gave no answer within 1,200 s (275 registers with
no partner, the spare flops among them, which carry names that the RTL lacks). On trial 4's views it gave none
either with the resets named and the registers that no reset sets chosen after it, so that check fails and
stays open. Run 24's check, with the spare flops renamed to their registers, decides it (above). The
sign-off command's equiv and rtl checks prove the same netlist.

Run 22 read-back
----------------

Run 22 is the layout of release 1.3.2, run 21 with two more updates of the global routes and the SLVT
clock gates of the routed ECO (runs/congestion.rst), with 127,788 cells. ``make views`` (5 minutes) and
``make views-check`` (5 minutes) ran on the build that ``make signoff`` made from a clean clone of commit
8c41a25, the release commit, after its sign-off and our checks had passed. Every check passed. The views
are written as for run 18.

==========================  ==============================================  ==================================
view                        read by, against                                result on run 22
==========================  ==============================================  ==================================
LEF pins and outline        our script with KLayout, against the DEF and    1,563 signal pins equal in LEF,
                            the GDS (``views_pins.py``)                     DEF and GDS, in an outline of
                                                                            336.690 x 225.180 um. Supply pins
                                                                            46 of VDD and 47 of VSS on M8, 28
                                                                            of each on M9. OBS on M1 to M7
netlists                    each other, instance by instance                127,808 instances alike, and
                            (``views_netlists.py``)                         149,610 taps, fill and decap cells
                                                                            in the physical one only
netlist                     equivalence check against the RTL               EQUIVALENT
timing model, SS and FF     open timer, the model in a wrapper against      60 ports pass at each corner,
                            the block's netlist and SPEF                    largest difference 4.70 ps at SS
                                                                            and 4.54 ps at FF
constraints, both modes     open timer on the netlist view and SPEF at SS   every name found. Func read
                            (``views_sdc_check.tcl``)                       +2.0 ps setup and +12.4 ps hold,
                                                                            as sign-off reads run 22
pin order                   ``pin_order.py`` on the LEF view                1,563 pins, the same file as
                                                                            ``doc/pin_order.csv``
==========================  ==============================================  ==================================

Every difference between a model and the block is on the pessimistic side. The largest of each interface
in ps on run 22:

=========  ========================  ========================  ========================  ========================
interface  setup at SS               hold at SS                setup at FF               hold at FF
=========  ========================  ========================  ========================  ========================
quad       -4.53 ``quad_ready``      -2.58 ``quad_ready``      -4.50 ``quad_ready``      -2.47 ``quad_ready``
fill       -4.44 ``fill_ready``      -2.70 ``fill_ready``      -4.46 ``fill_ready``      -2.79 ``fill_ready``
shade      -4.17 ``shade_ready``     -2.07 ``shade_ready``     -3.98 ``shade_ready``     -2.13 ``shade_ready``
result     -3.79 ``result[132]``     -2.29 ``result[132]``     -3.78 ``result[132]``     -2.19 ``result[132]``
drain      -4.70 ``drain[128]``      -2.80 ``drain[128]``      -4.54 ``drain[128]``      -2.60 ``drain[128]``
register   -2.41 ``reg_rdata[0]``    -1.08 ``reg_ack``         -1.95 ``reg_rdata[0]``    -1.11 ``reg_rdata[0]``
=========  ========================  ========================  ========================  ========================

The models put the mean ``gpu_clk`` register arrival at 319.0 ps at SS and 205.5 ps at FF (run 21: 318.0
and 204.3 ps). The session that writes each timing view reads the view's own constraints, without the
port driving cells, and printed setup +13.7 ps and hold +0.1 ps at SS and setup +145.0 ps and hold
+1.8 ps at FF (run 21: +15.0 and -3.0 ps, +146.4 and -1.4 ps). With those ideal input edges the hold of
the shade and fill inputs is met on run 22, by 0.1 ps at ``u_writeback/port_data[102]``, and sign-off's
constraints read +12.4 ps there at SS.

Run 21 read-back
----------------

Run 21 is the layout of release 1.3.1, run 20's netlist with the M5 straps of a pair apart, the macros
around channel A 4.8 um lower, the data inputs' hold repaired in a pass of its own and SLVT clock slew
relays (runs/congestion.rst), with 127,766 cells. ``make views`` and ``make views-check`` ran on the work
build of run 21, on which the sign-off command's recorded run had passed, and again on the build that
``make signoff`` made from a clean clone of commit 470948b, the release commit, beside its own checks.
Every check passed on both, with the same figures, and the files of the two builds are the same but for
the GDS's date records and the date lines of the SPEF and SDC files. The views are written as for run 18.

==========================  ==============================================  ==================================
view                        read by, against                                result on run 21
==========================  ==============================================  ==================================
LEF pins and outline        our script with KLayout, against the DEF and    1,563 signal pins equal in LEF,
                            the GDS (``views_pins.py``)                     DEF and GDS, in an outline of
                                                                            336.690 x 225.180 um. Supply pins
                                                                            46 of VDD and 47 of VSS on M8, 28
                                                                            of each on M9. OBS on M1 to M7
netlists                    each other, instance by instance                127,786 instances alike, and
                            (``views_netlists.py``)                         149,625 taps, fill and decap cells
                                                                            in the physical one only
netlist                     equivalence check against the RTL               EQUIVALENT
timing model, SS and FF     open timer, the model in a wrapper against      60 ports pass at each corner,
                            the block's netlist and SPEF                    largest difference 4.57 ps at SS
                                                                            and 4.48 ps at FF
constraints, both modes     open timer on the netlist view and SPEF at SS   every name found. Func read
                            (``views_sdc_check.tcl``)                       +0.0 ps setup and +9.9 ps hold,
                                                                            as sign-off reads run 21
pin order                   ``pin_order.py`` on the LEF view                1,563 pins, the same file as
                                                                            ``doc/pin_order.csv``
==========================  ==============================================  ==================================

Every difference between a model and the block is on the pessimistic side. The largest of each interface
in ps on run 21:

=========  ========================  ========================  ========================  ========================
interface  setup at SS               hold at SS                setup at FF               hold at FF
=========  ========================  ========================  ========================  ========================
quad       -4.43 ``quad_ready``      -2.47 ``quad_ready``      -4.40 ``quad_ready``      -2.40 ``quad_ready``
fill       -4.30 ``fill_ready``      -2.64 ``fill_ready``      -4.34 ``fill_ready``      -2.70 ``fill_ready``
shade      -4.07 ``shade_ready``     -2.02 ``shade_ready``     -3.89 ``shade_ready``     -2.08 ``shade_ready``
result     -3.89 ``result[132]``     -2.18 ``result[132]``     -3.73 ``result[132]``     -2.16 ``result[132]``
drain      -4.57 ``drain[128]``      -2.77 ``drain[128]``      -4.48 ``drain[128]``      -2.55 ``drain[128]``
register   -2.16 ``reg_rdata[0]``    -1.06 ``reg_rdata[31]``   -2.18 ``reg_rdata[0]``    -1.07 ``reg_rdata[0]``
=========  ========================  ========================  ========================  ========================

The models put the mean ``gpu_clk`` register arrival at 318.0 ps at SS and 204.3 ps at FF (run 20: 306.7
and 196.4 ps). The session that writes each timing view reads the view's own constraints, without the
port driving cells, and printed setup +15.0 ps and hold -3.0 ps at SS and setup +146.4 ps and hold
-1.4 ps at FF (run 20: +13.3 and +7.4 ps, +130.9 and -0.1 ps). Those constraints are not sign-off's:
without the driving cells the inputs' transitions are ideal, and the fill and shade inputs' hold paths
read shorter. Sign-off's constraints on the same netlist and SPEF read +9.9 ps of hold at SS (above). A
chip that drives these inputs with sharper edges than the BUFx4 of the constraints should time them
itself.

Run 20 read-back
----------------

Run 20 is the layout of release 1.3, with the macros' clock gates, the SLVT clock tree and 124,280 cells
(runs/recovery.rst). ``make views`` and ``make views-check`` ran on the build that ``make signoff``
made from a clean clone of commit 1cc8e18, the release commit, while its sign-off ran beside them, and
every check passed. The views are written as for run 18.

==========================  ==============================================  ==================================
view                        read by, against                                result on run 20
==========================  ==============================================  ==================================
LEF pins and outline        our script with KLayout, against the DEF and    1,563 signal pins equal in LEF,
                            the GDS (``views_pins.py``)                     DEF and GDS, in an outline of
                                                                            336.690 x 225.180 um. Supply pins
                                                                            46 of VDD and 47 of VSS on M8, 28
                                                                            of each on M9. OBS on M1 to M7
netlists                    each other, instance by instance                124,300 instances alike, and
                            (``views_netlists.py``)                         149,151 taps, fill and decap cells
                                                                            in the physical one only
netlist                     equivalence check against the RTL               EQUIVALENT
timing model, SS and FF     open timer, the model in a wrapper against      60 ports pass at each corner,
                            the block's netlist and SPEF                    largest difference 4.18 ps at SS
                                                                            and 4.24 ps at FF
constraints, both modes     open timer on the netlist view and SPEF at SS   every name found. Func read
                            (``views_sdc_check.tcl``)                       +6.9 ps setup and +13.4 ps hold,
                                                                            as sign-off reads run 20
pin order                   ``pin_order.py`` on the LEF view                1,563 pins, west 950, east 412,
                                                                            south 201
==========================  ==============================================  ==================================

Every difference between a model and the block is on the pessimistic side. The largest of each interface
in ps on run 20:

=========  =======================  ======================  ======================  ======================
interface  setup at SS              hold at SS              setup at FF             hold at FF
=========  =======================  ======================  ======================  ======================
quad       -3.21 ``quad_ready``     -1.94 ``quad_ready``    -3.48 ``quad_ready``    -1.93 ``quad_ready``
fill       -3.54 ``fill_ready``     -2.02 ``fill_ready``    -3.65 ``fill_ready``    -2.11 ``fill_ready``
shade      -3.49 ``shade_ready``    -1.68 ``shade_ready``   -3.25 ``shade_ready``   -1.66 ``shade_ready``
result     -3.74 ``result[113]``    -2.28 ``result[132]``   -3.80 ``result[113]``   -2.04 ``result[151]``
drain      -4.18 ``drain[128]``     -2.57 ``drain[128]``    -4.24 ``drain[128]``    -2.44 ``drain[128]``
register   -2.39 ``reg_rdata[31]``  -1.14 ``reg_rdata[0]``  -1.99 ``reg_rdata[0]``  -1.20 ``reg_rdata[0]``
=========  =======================  ======================  ======================  ======================

``result`` and ``drain`` name bits of ``result_data`` and ``drain_data``. The port arcs that the chip reads
from these models are in the integration notes. The models put the mean ``gpu_clk`` register arrival at
306.7 ps at SS and 196.4 ps at FF (run 18: 327.2 and 208.6 ps).

Run 18 read-back
----------------

Three things changed in how the views are written since run 15. The timing models are written with the
layout tool timing a gate's inputs one by one (below). The SPEF comes from the open layout tool with the
kit's via resistances, as sign-off extracts it (``scripts/extract.tcl``), where the layout tool's own
extraction left them out. The constraints views are resolved in the open timer on the netlist view,
which names the register that port budgets count from as sign-off does; resolved in the layout tool,
run 18's functional constraints named ``u_fill/g_entry[1].data[350]`` in place of sign-off's
``u_window/macro_ctx[158]``, and read setup 2.0 ps below sign-off.

``make views`` and ``make views-check`` ran on the build that ``make signoff`` made from a clean clone
of commit 86edcd6, the release commit, and every check passed. The same two targets had run before on
run 18's final database in a work folder, with the same results; the files of the two builds are the
same but for the GDS's date records, the date lines of the SPEF and SDC files, and the order of the two
macro derate lines in the functional SDC.

==========================  ==============================================  ==================================
view                        read by, against                                result on run 18
==========================  ==============================================  ==================================
LEF pins and outline        our script with KLayout, against the DEF and    1,563 signal pins equal in name,
                            the GDS (``views_pins.py``)                     direction, layer and shape, in an
                                                                            outline of 336.690 x 225.180 um.
                                                                            Supply straps equal, 46 of VDD and
                                                                            47 of VSS on M8 and 28 of each on
                                                                            M9. OBS on M1 to M7
netlists                    each other, instance by instance                134,602 instances alike, and
                            (``views_netlists.py``)                         150,154 taps, fill and decap cells
                                                                            in the physical one only
netlist                     equivalence check against the RTL               EQUIVALENT
timing model, SS and FF     open timer, the model in a wrapper against      60 ports pass at each corner,
                            the block's netlist and SPEF                    largest difference 4.55 ps at SS
                                                                            and 4.64 ps at FF
constraints, both modes     open timer on the netlist view and SPEF at SS   every name found. Func read
                            (``views_sdc_check.tcl``)                       +3.1 ps setup and +7.1 ps hold,
                                                                            as sign-off reads run 18
pin order                   ``pin_order.py`` on the LEF view                1,563 pins, west 950, east 412,
                                                                            south 201
==========================  ==============================================  ==================================

The largest difference of each interface in ps on run 18, negative where the model is pessimistic:

=========  =====================  =====================  =====================  =====================
interface  setup at SS            hold at SS             setup at FF            hold at FF
=========  =====================  =====================  =====================  =====================
quad       -3.49 (quad_ready)     -1.90 (quad_ready)     -3.50 (quad_ready)     -1.86 (quad_ready)
fill       -3.82 (fill_ready)     -2.07 (fill_ready)     -3.82 (fill_ready)     -2.08 (fill_ready)
shade      -4.53 (shade_ready)    -1.99 (shade_ready)    -4.50 (shade_ready)    -1.95 (shade_ready)
result     -3.75 (result_valid)   -2.01 (result_data)    -3.64 (result_valid)   -1.99 (result_data)
drain      -4.55 (drain_valid)    -2.37 (drain_data)     -4.64 (drain_valid)    -2.24 (drain_data)
register   -2.44 (reg_rdata[31])  -1.34 (reg_rdata[31])  -1.97 (reg_rdata[31])  -1.24 (reg_rdata[31])
=========  =====================  =====================  =====================  =====================

Every port agrees within 2.4 ps for hold and 4.6 ps for setup, the share of the aged arcs that their
nets carry. The layout tool's sessions that wrote the views read setup +10.0 ps and hold +5.7 ps at SS,
and setup +147.1 ps and hold -0.6 ps at FF, with the view constraints on the views' SPEF. The view
constraints have no port driving cells, so the fill inputs reach their registers sooner than with the
functional constraints, where sign-off reads hold at FF +2.51 ps.

The timing model fault of runs 13 to 15
---------------------------------------

On run 15 the timing model was 6.6 to 11.9 ps pessimistic for hold at SS at the three readies and the
valids of result and drain, and 13.5 ps at ``reg_wdata[0]``. The cause is the way the layout tool times a
gate whose inputs carry one signal. By default it times those inputs as switching together, and its
model writer keeps that timing. The open timer, which reads the block back and which sign-off uses,
times each input alone.

``reg_wdata[0]`` reaches only ``u_register_port/wdata_hold[0]`` on reg_clk, through one buffer and an AO32
whose A2 and A3 both take the port's net. The layout tool's own session at SS read the falling input
both ways::

    inputs together   19.33  105.21 v u_register_port/_444_/Y (AO32x1_ASAP7_75t_R)
                       3.39   85.76   library hold time
    inputs one by one 32.19  118.07 v u_register_port/_444_/Y (AO32x1_ASAP7_75t_R)
                       2.75   85.12   library hold time

The AO32 is 12.9 ps faster with both inputs falling, and its sharper edge asks 0.6 ps more hold of the
flop, so the model asked 31.2 ps of hold where the block needs 17.8 ps. The ready and valid gates take a
reset synchronizer's output through its test bypass, an OA222 whose B2 and C1 both take the inverted
second stage. Timed together, those inputs make the falling edge the earliest one, and the layout tool
read the earliest ``quad_ready`` arrival at 416.0 ps against 423.8 ps one by one, which accounts for the
1.9 to 2.3% recorded for run 14 below. The other suspects were ruled out: ``reg_wdata[0]`` reaches no
register on gpu_clk, so the exceptions that the model writer leaves out play no part, and the earliest
paths start at the synchronizer flops' clock pins, not at their clear pins.

``scripts/views_write.tcl`` now has the layout tool time the inputs of a gate one by one before the model
is written (the setting is named in tools/). Written so from run 15's database, the models agreed with
the block within 4.5 ps at every port, and ``reg_wdata[0]`` needed 17.75 ps of hold at SS against
17.76 ps in the block. The routed ECO has timed the inputs one by one since run 18, while the flow's
earlier stages still time them together.

Run 15 read-back
----------------

``make views THREADS=4`` wrote run 15's views in 37 s and ``make views-check THREADS=4`` read them back
in 4.9 minutes, on a build of commit 4b800dc from a clean clone. Every check passed. Both were run again
on the build that ``make signoff`` made from a clean clone of commit d572c90, with the same results.
Every view file of the two builds is the same but the GDS, whose library record and 294 structure records
differ in their dates alone.

==========================  ==============================================  ==================================
view                        read by, against                                result on run 15
==========================  ==============================================  ==================================
LEF pins and outline        our script with KLayout, against the DEF and    1,563 signal pins equal in name,
                            the GDS (``views_pins.py``)                     direction, layer and shape, in an
                                                                            outline of 336.690 x 225.180 um.
                                                                            Supply straps equal, 46 of VDD and
                                                                            47 of VSS on M8 and 28 of each on
                                                                            M9. OBS on M1 to M7
netlists                    each other, instance by instance                134,478 instances alike, and
                            (``views_netlists.py``)                         150,137 taps, fill and decap cells
                                                                            in the physical one only
netlist                     equivalence check against the RTL               EQUIVALENT
timing model, SS and FF     open timer, the model in a wrapper against      60 ports pass at each corner,
                            the block's netlist and SPEF                    largest difference 13.48 ps at SS
                                                                            and 6.66 ps at FF
constraints, both modes     open timer on the netlist view and SPEF at SS   every name found. Func read
                            (``views_sdc_check.tcl``)                       +2.6 ps setup and +7.3 ps hold,
                                                                            shift +5,455.7 ps and +25.7 ps
pin order                   ``pin_order.py`` on the LEF view                1,563 pins, west 950, east 412,
                                                                            south 201
==========================  ==============================================  ==================================

The model's differences from the block are those of run 14 to within 0.01 ps at every interface, so the
faults listed for run 14 below stand as they are. The stronger clock tree changed the port arcs little:
the fill inputs' latest arrival at SS moved from 798.3 to 811.6 ps and their hold from 258.3 to 259.2
ps, the result outputs' least clock-to-output from 399.0 to 408.0 ps at SS and from 234.4 to 238.3 ps at
FF, and no other figure by more than 3.6 ps (doc/integration.rst has the table). The latest register arrival of ``gpu_clk`` rose
from 387.8 to 432.9 ps at SS and from 244.9 to 275.4 ps at FF, at ``u_window/capture_ctx[10]``, behind
the halfway buffer that the ECO put on an 83 um upper net. The mean register arrival moved by 0.4 ps.

The layout tool's sessions that wrote the views read setup +6.4 ps and hold +1.0 ps at SS and setup
+150.2 ps and hold +1.1 ps at FF, with the view constraints (no port driving cells) on their own
extraction. Hold at SS is worst at ``u_writeback/port_data[125]``, a port register, 3.7 ps lower than on
run 14. Sign-off reads hold at SS +9.6 ps on run 15 with the functional constraints
(runs/signoff_release.rst).

The bad inputs of run 13 were not tried again on run 15.

Run 14 read-back
----------------

``make views THREADS=4`` wrote run 14's views in 38 s, and ``make views-check THREADS=4`` read them
back in 4.8 minutes. Every check passed.

==========================  ==============================================  ==================================
view                        read by, against                                result on run 14
==========================  ==============================================  ==================================
LEF pins and outline        our script with KLayout, against the DEF and    1,563 signal pins equal in name,
                            the GDS (``views_pins.py``)                     direction, layer and shape, in an
                                                                            outline of 336.690 x 225.180 um.
                                                                            Supply straps equal, 46 of VDD and
                                                                            47 of VSS on M8 and 28 of each on
                                                                            M9. OBS on M1 to M7
netlists                    each other, instance by instance                134,256 instances alike, and
                            (``views_netlists.py``)                         150,218 taps, fill and decap cells
                                                                            in the physical one only
netlist                     equivalence check against the RTL               EQUIVALENT in 12 s
timing model, SS and FF     open timer, the model in a wrapper against      60 ports pass at each corner,
                            the block's netlist and SPEF                    largest difference 13.48 ps at SS
                                                                            and 6.66 ps at FF (below)
SPEF                        open timer on the netlist view                  every loaded net annotated
constraints, both modes     open timer on the netlist view and SPEF at SS   every name found. Func read
                            (``views_sdc_check.tcl``)                       -5.5 ps setup and +7.3 ps hold,
                                                                            shift +5,455.7 ps and +25.7 ps
==========================  ==============================================  ==================================

The timing comparison is the one described for run 13 below. A negative difference is a model slack
below the block's, so a pessimistic model. The table gives the largest difference of each interface in ps
on run 14, with its port.

=========  =====================  =====================  =====================  =====================
interface  setup at SS            hold at SS             setup at FF            hold at FF
=========  =====================  =====================  =====================  =====================
quad       -3.23 (quad_ready)     -9.74 (quad_ready)     -4.63 (quad_ready)     -6.49 (quad_ready)
fill       -8.18 (fill_ready)     -6.58 (fill_ready)     -6.18 (fill_ready)     -2.07 (fill_ready)
shade      -3.96 (shade_ready)    -9.40 (shade_ready)    -4.03 (shade_ready)    -5.68 (shade_ready)
result     -3.63 (result_valid)   -11.72 (result_valid)  -3.53 (result_valid)   -5.39 (result_valid)
drain      -4.51 (drain_valid)    -11.85 (drain_valid)   -4.30 (drain_valid)    -5.34 (drain_valid)
register   -8.14 (reg_ack)        -13.48 (reg_wdata)     -4.51 (reg_ack)        -6.66 (reg_wdata)
=========  =====================  =====================  =====================  =====================

On run 14 the 35 inputs other than ``reg_wdata[0]`` agree within 0.7 ps at SS and 0.3 ps at FF. The 25
outputs are 1.8 to 8.2 ps pessimistic for setup at SS and 1.7 to 6.2 ps at FF. For hold, 20 outputs are
1.1 to 2.4 ps pessimistic at SS. The three readies and the valids of result and drain are 6.6 to 11.9 ps
pessimistic at SS and 2.1 to 6.5 ps at FF, and ``reg_wdata[0]`` 13.5 ps at SS. These are the faults
below.

While run 14's views were written, the layout tool's sessions read setup +5.0 ps and hold +4.7 ps at SS,
and setup +151.0 ps and hold +3.2 ps at FF, with the view constraints on its own extraction. With the
functional constraints as committed, port driving cells included, setup read -5.4 ps at SS, against
-0.8 ps on run 13. The worst path on run 14 runs from ``fill_data[18]`` through three hold buffers into
``u_fill/beat_data[18]``, and the driving cell adds about 10 ps to it. The open timer read the same
constraints at -5.5 ps on the netlist view. The flow's ECO had read +0.4 ps of setup at SS on run 14 on
its own extraction. The sign-off command's slack on run 14 is given in doc/release.rst.

The bad inputs of run 13 (below) were not tried again on run 14.

Run 14 faults and what was not checked
--------------------------------------

* The ready outputs are pessimistic for hold on run 14 as on run 13, and the valids of result and drain
  now by more than the readies. The earliest paths of ``quad_ready`` and ``shade_ready`` start at the
  west port's reset synchronizer and those of ``result_valid`` and ``drain_valid`` at the east port's,
  both asynchronous-clear flops. The earliest path of ``fill_ready`` on run 14 starts at a plain flop,
  ``u_fill/fill_ready_q``. Dividing the model's aged arc by 0.912 gives the layout tool's unaged early
  arc. That arc lies 1.9 to 2.3% below the block's path without derates behind a reset synchronizer and
  1.1% below it at ``fill_ready``, where the nets' own derate accounts for about 0.4%. The cause was
  found later (The timing model fault of runs 13 to 15).

  The table gives the earliest arrival at each output in ps on run 14 at SS, from the clock edge at the
  block's pin. The last column compares the unaged model with the block without derates.

  ==================  =======================  ==========  =============  =======  =======  ==========
  output, SS          earliest path from       block       block without  model    model    difference
                                                           derates                 unaged
  ==================  =======================  ==========  =============  =======  =======  ==========
  ``quad_ready``      west reset synchronizer  423.60      462.65         413.86   453.79   -1.9%
  ``fill_ready``      ``fill_ready_q``         423.53      462.39         416.95   457.18   -1.1%
  ``shade_ready``     west reset synchronizer  413.60      451.72         404.21   443.21   -1.9%
  ``result_valid``    east reset synchronizer  425.44      464.50         413.72   453.64   -2.3%
  ``drain_valid``     east reset synchronizer  429.70      468.97         417.85   458.17   -2.3%
  ==================  =======================  ==========  =============  =======  =======  ==========

* ``reg_wdata[0]`` is 13.48 ps (SS) and 6.66 ps (FF) pessimistic for hold on run 14, against 13.7 ps and
  6.8 ps on run 13, on an input arc that the aging script leaves alone. The block's path still runs
  through one buffer and an AO32 into ``wdata_hold[0]``, whose library hold is 2.7 ps at SS. The block
  needs 17.8 ps of hold at the pin at SS and 22.1 ps at FF, and the model asks for 31.2 ps and 28.7 ps,
  both for a falling input, for the same cause. Both faults are on the safe side.
* The slow and the fast SPEF of run 14 differ in the last digit of 97 of 7.7 million lines, as run 13's
  did in 155.
* The other limits of run 13 below hold for run 14 too. The SRAM cells in the GDS are empty, the DEF
  is not a reading path for the SPEF, the shift mode has no timing model and is checked for names only,
  the views were not read at a chip level, and no DRC or LVS was run on the views. In shift the open
  timer read +5,455.7 ps setup and +25.7 ps hold on run 14, against +5,305.2 ps and +7.4 ps in the
  layout tool.

What run 13's first writes showed
---------------------------------

The layout tool's abstract blocked every layer in use over the whole die, M8 and M9 included, and gave the
supplies only their 56 M9 pins. The chip could then neither reach the M8 straps nor route between the
straps. ``scripts/views_write.tcl`` now redraws VDD and VSS from the grid's straps (18 and 19 on M8, 28
and 28 on M9) and keeps the obstructions on M1 to M7.

The timing model is written with the grade's derates in force, but the layout tool ages only its setup
and hold arcs. A fast model written from the same constraints with the design-wide cell derates removed
had the same clock-to-output and clock-tree tables, value for value, while the arcs of the inputs moved::

    fill_data[0]    setup  -74.26 ps with the grade, -97.70 ps without
                    hold   139.03 ps with the grade, 113.68 ps without
    result_data[0]  clock to output  252.46 ps with and without
    gpu_clk         max clock tree   217.31 ps with and without

Read back against the block, such a model was up to 55 ps optimistic for setup and 38 ps for hold at
the outputs (SS). ``scripts/model_aging.py`` now scales every delay arc (clock to output, the reset to
ready and valid arcs, and the clock tree) by the grade's factors, late arcs by 1.113 and early ones by
0.912, and marks the file. The nets in those arcs then carry the cell factor in place of their own 5%,
so the model is a little pessimistic there. The open timer's own model writer was tried as a stand-in,
on the views' netlist and SPEF, and was not used. Its model was optimistic at every port, as if without
any aging (inputs 16 to 52 ps for setup, outputs up to 108 ps for hold, at SS).

The layout tool warns that the model leaves out the exceptions with ``-to``. Those are the
gpu_rst_n bound to the outputs and the bounds between the clocks, so the model times those paths as
ordinary ones and is tighter there than the block.

Run 13 read-back
----------------

==========================  ==============================================  ==================================
view                        read by, against                                result on run 13
==========================  ==============================================  ==================================
LEF pins and outline        our script with KLayout, against the DEF and    1,563 signal pins equal in name,
                            the GDS (``views_pins.py``)                     direction, layer and shape. Supply
                                                                            straps equal. OBS on M1 to M7
netlists                    each other, instance by instance                133,132 instances alike, and 152,609
                            (``views_netlists.py``)                         taps, fill and decap cells in the
                                                                            physical one only
netlist                     equivalence check against the RTL               EQUIVALENT in 23 s
timing model, SS and FF     open timer, the model in a wrapper against      60 ports pass at each corner
                            the block's netlist and SPEF                    (below)
SPEF                        open timer on the netlist view                  every loaded net annotated
constraints, both modes     open timer on the netlist view and SPEF at SS   every name found. Func -0.8 ps
                            (``views_sdc_check.tcl``)                       setup and +5.2 ps hold, as the
                                                                            layout tool read them
==========================  ==============================================  ==================================

The timing comparison puts both sides under the same plain constraints (ideal clocks at the ports, port
delays of 0, 4 fF loads) and compares the worst setup and hold slack through each of 60 ports, about ten
of each interface. The block side has the grade's derates, the model side none. A negative difference is
a model slack below the block's, so a pessimistic model. The check fails where the model is more than
1 ps above or 20 ps below the block.

=========  ===================  ====================  ===================  ====================
interface  setup at SS          hold at SS            setup at FF          hold at FF
=========  ===================  ====================  ===================  ====================
quad       -4.86 (quad_ready)   -14.80 (quad_ready)   -4.93 (quad_ready)   -2.02 (quad_ready)
fill       -4.07 (fill_ready)   -17.52 (fill_ready)   -6.51 (fill_ready)   -9.12 (fill_ready)
shade      -4.34 (shade_ready)  -10.99 (shade_ready)  -4.30 (shade_ready)  -6.45 (shade_ready)
result     -3.61                -8.38 (result_valid)  -3.65                -4.91 (result_valid)
drain      -4.31                -8.02 (drain_valid)   -4.00                -4.43 (drain_valid)
register   -7.38 (reg_ack)      -13.66 (reg_wdata)    -4.20 (reg_ack)      -6.77 (reg_wdata)
=========  ===================  ====================  ===================  ====================

Largest difference of each interface in ps. The 35 inputs other than ``reg_wdata[0]`` agree within
0.7 ps at both corners, because their arcs are the layout tool's own aged ones. The 25 outputs are 1 to
7.4 ps pessimistic for setup, which the net share of the aged arcs explains. Two differences are larger
than that share can explain, and are listed as faults below.

Each check failed once on a bad input:

==========================  ===============================================  ===========================
check                       bad input                                        result
==========================  ===============================================  ===========================
``views_pins.py``           LEF with ``drain_data[0]`` moved 0.192 um north  FAIL, 1 fault
``views_pins.py``           GDS with that pin moved, LEF and DEF as written  FAIL, 1 fault
``views_pins.py``           the layout tool's own abstract                   FAIL, 5 faults (OBS, M8)
``pin_order.py``            LEF with ``drain_data[0]`` 6 um off the edge     FAIL, 1 fault
``views_netlists.py``       netlist with one AND2 turned into an OR2         FAIL, 1 difference
``views_timing.tcl``        the fast model before aging                      FAIL, 50 slacks over
``model_aging.py``          a model aged already                             FAIL, aged already
``views_sdc_check.tcl``     func constraints with one reference pin renamed  FAIL, pin not found
equivalence check           the same netlist with the OR2                    NOT-EQUIVALENT (exit 1) in
                                                                             3.4 minutes, at ``quad_ready``
==========================  ===============================================  ===========================

While the views were written, the layout tool's sessions read setup +10.4 ps and hold +1.0 ps at SS,
and setup +158.9 ps and hold +1.0 ps at FF, with the view constraints on its own extraction. With the
functional constraints as committed, port driving cells included, setup read -0.8 ps at SS.

Run 13 faults and what was not checked
--------------------------------------

* The ready outputs (``quad_ready``, ``fill_ready``, ``shade_ready``) are 11 to 17.5 ps pessimistic for
  hold at SS. Their earliest path starts at the stream ports' reset synchronizer, an asynchronous-clear
  flop, and there the layout tool's unaged early arc (447.8 ps for ``fill_ready``) already lies about 4%
  below the block's path without derates. The layout tool timed the synchronizer's test bypass with
  two inputs on one signal as switching together, which lowered that arc (explained above, in The timing
  model fault of runs 13 to 15).
* ``reg_wdata[0]`` is 13.7 ps (SS) and 6.8 ps (FF) pessimistic for hold, on an input arc that the aging
  script leaves alone. The block's path runs through one buffer and an AO32 into ``wdata_hold[0]``,
  whose library hold is 3.5 ps, and the model asks for 31.0 ps in all, for the same cause. Both faults
  are on the safe side.
* The kit has no layout for the two SRAM macros, so their cells in the GDS are empty. The chip's GDS needs
  the memories' own layouts in their place.
* The kit has one set of extraction rules, so the slow and the fast SPEF come from the same rules. They
  differ in the last digit of 155 of 7.7 million lines, although both sessions read the same database
  and rules. That was not looked into further.
* The open timer finds the SPEF's flat instance names from the netlist view but not from the DEF,
  where about 85,000 loaded drivers stayed unannotated, because the hierarchy dividers in those names
  are not escaped. The read-back uses the netlist, and the notes say so.
* In shift the open timer passes no clock through a clock gate whose test enable is held at 1, so
  27,207 scan inputs read as unconstrained there and the shift check covers names, port delays, loops
  and generated clocks only. Shift slack read +5,430.3 ps setup and +20.6 ps hold in the open timer,
  against +5,381.5 ps and +5.2 ps in the layout tool, most likely for that reason.
* No timing model of the shift mode was written, and the chip-level flat timing with the netlist and SPEF
  was not run. Neither view was read at a chip level by a chip's own flow, and no DRC or LVS was run on
  the views.
* The functional constraints read -0.8 ps of setup at SS in the layout tool's session, while the sign-off
  command's own slack check was not run on this build.

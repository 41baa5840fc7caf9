Metal-only ECO of release 1.4.1
===============================

This is the record of release 1.4.1 at commit 77b5a76. Its change script, patches and metal-only sessions
(and ``scripts/net_function.py``) were retired with release 1.5, whose RTL holds the change.

Release 1.4.1 adds the history invalid bit (``quad_data[292]``), ``STATUS.history_invalid_seen`` and the ID
revision 0x02 to release 1.4 in the metal and via layers alone. The change is ``eco/history_invalid.tcl``
on release 1.4's final database (run 24), run by ``make eco-layout``:

1. ``flow/metal_eco.tcl`` connects the change's gates. Each gate takes a named spare cell, whose inputs
   leave their cluster's tie-low net. No cell is added, removed, moved or resized. Every net whose pins
   changed loses its wire and is listed as touched.
2. ``flow/metal_eco_route.tcl`` routes the touched nets alone. The router moves neighbouring wires and clock
   trunks to make room whatever their wire type, so every other net is made special there, with its
   wiring as special wires, which no step moves.
3. ``scripts/def_splice.py`` puts the touched nets' wiring into the first session's DEF, in which every
   other net keeps release 1.4's wiring as written.
4. ``flow/metal_eco_finish.tcl`` reads the spliced DEF as the database of the flow variant ``eco``, and the
   flow's finishing steps write its final DEF, netlist and GDS.

The base's nets that the change taps were found by simulating the base's netlist on random register
values (``scripts/net_function.py``): the tile-start decode of stage 1 (``u_reproject/_2152_``, its
complement), the register port's access and write strobes, the decodes of registers 6 and 9, the reset of
the configuration registers and the write data bit 2. They were found on run 23, the first layout with
spares, and each name carries the same function on run 24, which has run 23's placement and tree.

Spares used
-----------

Each row is a signal of the change, the spare that makes it, and where it stands. A signal whose name
ends in ``_n`` is the complement, and a flop's signal is its QN. Rows that name a base cell's pin are the
pins that the change rewires: the enable bits of the configuration copy's hold buffers, and the D pins of
the register port's read data bits 0 to 2.

================  =========================================  =========  ======  ======
signal            spare or pin                               cell       x (um)  y (um)
================  =========================================  =========  ======  ======
quad_pin          spare_pin292                               BUFx2_R       1.9   119.5
invalid_in_n      spare_w5_flop0                             SDFHx1_R      8.8   109.5
quad_hold_far     spare_w6_hold0                             BUFx2_R       7.6   129.7
quad_hold0        spare_w5_hold0                             BUFx2_R       7.1   110.6
quad_hold1        spare_w5_hold1                             BUFx2_R       7.0   111.4
quad_hold2        spare_w5_hold2                             BUFx2_R       6.4   110.6
quad_hold3        spare_w5_hold3                             BUFx2_R       6.6   111.1
invalid_near_n    spare_l4_buf4                              BUFx4_R      18.3   109.5
invalid_far_n     spare_l11_buf4                             BUFx4_R      33.1    61.4
tile_start_far_n  spare_l1_buf4                              BUFx4_R      17.7    37.7
valid_near_n      spare_l58_buf2                             BUFx2_R      84.5    17.4
take              spare_l57_nor2                             NOR2x1_R     61.8    27.7
tile              spare_l57_inv0                             INVx1_R      61.6    27.4
take0             spare_l57_ao21                             AO21x1_R     62.2    27.4
take1             spare_l56_ao21                             AO21x1_R     64.5    18.8
bank0_n           spare_l57_flop                             SDFHx1_R     60.1    27.1
bank0             spare_l57_inv1                             INVx1_R      61.8    27.4
load0_n           spare_l57_nand2                            NAND2x1_R    60.2    27.7
next0             spare_l57_oa21                             OA21x2_R     62.7    26.9
bank1_n           spare_l56_flop                             SDFHx1_R     62.8    18.8
bank1             spare_l56_inv0                             INVx1_R      63.5    19.0
load1_n           spare_l56_nand2                            NAND2x1_R    63.8    18.8
next1             spare_l56_oa21                             OA21x2_R     65.3    19.0
take_n            spare_l56_inv1                             INVx1_R      64.7    18.8
seen_set          spare_l56_nor2                             NOR2x1_R     64.9    19.0
taken_n           spare_l58_flop                             SDFHx1_R     81.6    16.9
taken_near_n      spare_l58_buf4                             BUFx4_R      84.8    16.9
taken_b_n         spare_l70_buf4                             BUFx4_R     133.2    15.0
taken_c_n         spare_l82_buf4                             BUFx4_R     183.3    13.4
taken_east_n      spare_l92_buf4                             BUFx4_R     204.7    13.6
bank0_near        spare_l57_buf4                             BUFx4_R      63.0    26.9
bank0_b           spare_l68_buf4                             BUFx4_R     107.8    21.7
bank0_c           spare_l73_buf4                             BUFx4_R     159.5    30.4
bank0_east        spare_l84_buf4                             BUFx4_R     180.6    62.2
enable0           spare_l21_ao21                             AO21x1_R    252.8    62.8
enable0           hold311040/A                               HB1xp67_R   262.5    74.9
bank1_near        spare_l56_buf4                             BUFx4_R      64.1    18.8
bank1_b           spare_l69_buf4                             BUFx4_R     110.9    26.9
bank1_c           spare_l113_buf4                            BUFx4_R     165.9    51.7
bank1_d           spare_l74_buf4                             BUFx4_R     169.4    61.4
bank1_east        spare_l112_buf4                            BUFx4_R     224.6    66.0
enable1           spare_l22_oa21                             OA21x2_R    258.4    85.2
enable1           hold310721/A                               HB1xp67_R   263.8    74.4
seen_n            spare_l19_flop                             SDFHx1_R    252.0    12.6
clear_select      spare_l19_nor2                             NOR2x1_R    252.2    13.4
clear_n           spare_l19_nand2                            NAND2x1_R   252.8    12.6
seen              spare_l19_inv1                             INVx1_R     252.4    13.1
seen_keep         spare_l19_ao21                             AO21x1_R    254.1    13.4
taken             spare_l19_inv0                             INVx1_R     254.5    13.1
seen_next         spare_l19_oa21                             OA21x2_R    253.9    12.6
seen_near         spare_l19_buf4                             BUFx4_R     254.8    13.1
read_allowed_n    spare_l94_nand2                            NAND2x1_R   228.4    14.2
read6             spare_l94_nor2                             NOR2x1_R    229.1    14.2
status2_new       spare_l132_ao21                            AO21x1_R    218.2     2.3
status2_new       u_register_port/rdata_hold[2]$_DFFE_PP_/D  SDFHx1_R    237.2     5.0
index9_near       spare_l19_buf2                             BUFx2_R     254.0    13.1
id_access_n       spare_l132_nand2                           NAND2x1_R   216.3     1.8
id_read           spare_l132_nor2                            NOR2x1_R    217.2     2.0
id0_new           spare_l132_oa21                            OA21x2_R    218.0     2.0
id0_new           u_register_port/rdata_hold[0]$_DFFE_PP_/D  SDFHx1_R    235.5     5.0
id1_new           spare_l94_ao21                             AO21x1_R    229.8    13.9
id1_new           u_register_port/rdata_hold[1]$_DFFE_PP_/D  SDFHx1_R    237.5     3.9
================  =========================================  =========  ======  ======

Trials
------

Trials 1 to 6 ran the ECO on run 23 and trials 7 and 8 on run 24, each with a partial sign-off of its
layout (frozen, structure or routing, equivalence with the patched RTL's synthesis, slack, electrical).

=====  ======  =======  ==========================================================================================
trial  spares  touched  result
=====  ======  =======  ==========================================================================================
1      38      76       Spares taken as the nearest of their kind to a place. Equivalence and routing passed.
                        55 pins over the slew limit at SS, worst 391 ps at ``spare_l133_buf4/A``, where a spare
                        flop's x1 output drove 80 um. Setup -371 ps into a bank bit's flop through those slews.
                        Hold at FF -17.1 ps at ``quad_data[292]`` with the pin's buffer and two hold buffers.
                        The frozen check failed only because the configuration listed M1 to M7 as layers that
                        may not change; it now lists the grid's M8, M9, V7 and V8.
2      50      87       Gates named by cluster, the logic of a function in one or two clusters, a buffer at
                        the start of every wire over about 30 um, and all four hold buffers of the port band
                        cluster. Hold met at every corner, 18 pins over the slew limit at SS (worst 131 ps).
                        Setup -281 ps into the STATUS[2] flag at the east side: the set starts from the stage 1
                        tile-start decode, which ends at 0.75 ns at SS, and then crossed the die.
3      59      103      The flag moved to the front end beside its set. The clear and the reset then crossed
                        the die instead: setup -151 ps from the reset copy ``u_gpu_hold`` and -93 ps from
                        ``address_hold`` under the register port's 740.7 ps maximum delay, which gives no clock
                        latency credit.
4      57      97       The set registered in the front end (the RTL patch's change, below). The whole
                        sign-off passed all but one goal: ``cells_added`` read 1, the TIEHI of cluster l94,
                        whose output was open in the base, where the frozen check's netlist shows an empty
                        instance. Hold at FF read +4.6 ps at ``quad_data[292]``, under the +6 ps bar.
5      57      98       No TIEHI (an OR2 as an AO21 with both A inputs on one signal) and a fifth hold buffer
                        from the next port band cluster. Hold at FF +6.4 ps, but setup -22.5 ps at SS into
                        ``u_register_port/rdata_hold[2]`` and -9.2 ps into ``rdata_hold[1]``: the read data's
                        path from ``address_hold`` ends under the register port's 740.7 ps maximum delay about
                        80 ps short of it, and the gates had moved to a cluster 22 um from the D pins.
6      59      99       Trial 4's gates at the read data again, with the OR's constant 1 from an inverter whose
                        input stays tied low. Released on run 23 (commit 9b8a9b2).
7      59      99       Trial 6 on run 24. The router left three M2 end-of-line violations between the AO21 of
                        cluster l22 (bank 1's enable) and the cluster's tie-low net, with either signal on its
                        A2 pin, and sign-off's routing check failed on them. The route session now stops on any
                        violation that the router leaves.
8      59      99       Bank 1's enable on the OA21 of cluster l22, both A inputs on the old enable (an AND2):
                        no violation. The change of release 1.4.1 (below).
=====  ======  =======  ==========================================================================================

Trials 2 and 3 show that no place on the die serves both the set, which comes late from the west, and the
clear and reset, which must arrive early in the east. The RTL patch now registers the set in the front end,
as ``sequence_error`` is registered before its flag, so that the set crosses the die from a register. The
flag then shows its event two ``gpu_clk`` cycles after the edge that takes the tile's first quad, which the
interface states. This changed the patch, not the population or any bar: the patched bench passes, and
equivalence is proved against the new synthesis.

Release 1.4.1
-------------

The change of release 1.4.1 uses 59 spares (table above) and touches 99 nets: 54 new nets, the tie-low
nets of the 28 clusters whose spares it takes, the scan nets of the five spare flops it uses (their QN now
also drives the change), the port net of ``quad_data[292]``, and 11 nets of the base that gain a load or
lose a pin. The figures below are from the partial sign-off run on the work build of run 24 with the
release's change (trial 8: frozen, slack, electrical, routing, equivalence), and the whole run of
``make signoff`` on the release commit is in runs/signoff_release.rst.

The frozen check against release 1.4's DEF::

    PASS  frozen       10 of 10 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 99

base_layers, clock_tree, ports, pins, pin_order and outline have no change, and neither have M8, M9, V7
and V8, the grid's layers. The touched nets change M1 to M7 and V1 to V6. Their wire, read with
``scripts/net_wire.tcl`` on both databases:

=====  ============  ============  ===========
layer  base (um)     1.4.1 (um)    added (um)
=====  ============  ============  ===========
M2     121.5         201.8         80.3
M3     95.4          287.2         191.8
M4     72.9          562.0         489.1
M5     34.0          284.1         250.1
M6     64.5          469.9         405.4
M7     0.3           48.6          48.3
total  388.6         1,853.6       1,465.0
=====  ============  ============  ===========

Vias on the touched nets grew from 961 to 1,553 (VIA12 +54, VIA23 +157, VIA34 +149, VIA45 +141, VIA56 +63,
VIA67 +28).

Worst slack of the new paths, setup at SS and hold at FF, in functional mode, from our aged timing check
with the ends named (``CHECK_ENDPOINTS``) on release 1.4.1's layout:

================================================  =========  ========
endpoint                                          setup SS   hold FF
================================================  =========  ========
``spare_w5_flop0/D`` (port register of bit 292)   +109.7 ps  +23.1 ps
``spare_l57_flop/D`` (history invalid, bank 0)    +21.8 ps   +37.5 ps
``spare_l56_flop/D`` (history invalid, bank 1)    +24.8 ps   +47.3 ps
``spare_l58_flop/D`` (registered set)             +35.8 ps   +93.4 ps
``spare_l19_flop/D`` (STATUS[2])                  +229.4 ps  +59.4 ps
``tile_config_east[0]/D``                         +44.5 ps   +57.0 ps
``tile_config_east[72]/D``                        +60.1 ps   +43.0 ps
``u_register_port/rdata_hold[0]/D``               +29.9 ps   +81.2 ps
``u_register_port/rdata_hold[1]/D``               +11.5 ps   +67.4 ps
``u_register_port/rdata_hold[2]/D``               +16.2 ps   +42.6 ps
================================================  =========  ========

The block's worst slacks on release 1.4.1 are setup +8.2 ps at SS (``fill_data[373]`` into
``u_fill/beat_data[373]``) and hold +6.8 ps at FF (``u_writeback/depth_wdata[18]`` into its macro), against
+7.1 and +6.8 ps on release 1.4. The port register of bit 292 is a port register like the others, and
port register skew stays within its limit (the clocks check). The spare flop's clock is on the west port
band's leaf, which the ECO does not change; on run 23, whose tree run 24 keeps, it was 22 ps after the
mean register arrival at FF.

Our own equivalence check of release 1.4.1's netlist view (``make eco-views``) first gave no answer
within its 1,200 s on run 23: 275 registers found no partner, because the five spare flops that hold the
new registers carry names that the patched RTL's synthesis lacks, and without them the check found no
relation between the registers at all. The copy of the netlist that the check reads now gives each of
those five flops its register's name (``ECO_REGISTERS`` in the Makefile, tools/README.rst), and the check
ends equivalent (runs/views.rst).

What stays open. The enables of the five clock gates that take the SLVT cell in the routed ECO read
+16.9 ps (``u_reproject/u_counter_gate``), +21.7 ps and +18.8 ps (configuration banks 0 and 1) at SS on
run 24, in our aged timing check (run 23: +15.5, +18.0 and +19.4 ps). Moving ``quad_valid`` off those enables would take a register stage in the RTL and a new
base, so no metal-only change can buy them margin.

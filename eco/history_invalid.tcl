# History invalid bit, STATUS[2] and ID revision 0x02 in the spare cells of release 1.4
#
# Sourced by flow/metal_eco.tcl. The base's nets were found by simulating its netlist
# (scripts/net_function.py, runs/eco.rst). A flop's output is its QN, the complement of what it holds, and
# each gate's unused inputs stay on its cluster's tie-low net, so an AO21 with B low is an AND2, and an
# OA21 with both A inputs on one signal is one too. No TIEHI is used: the frozen check counted one whose
# output had been open in the base as an added cell. Every gate is named by its cluster. The logic of one
# function sits in one or two clusters, and a wire longer than about 30 um starts at a buffer, because the
# x1 spares left 55 pins over the slew limit where they drove such wires (trial 1 of runs/eco.rst).

# base signals
input_port quad_bit {quad_data[292]}
register_output valid_n {u_reproject/input_valid$_SDFF_PP0_}
existing_net tile_start_n u_reproject/_2152_
register_output tile_n {u_reproject/input_tile[0]$_DFF_P_}
pin_net enable0_old hold311040 A
pin_net enable1_old hold310721 A
existing_net access net267553
existing_net write_strobe_n u_config/_0315_
existing_net index6_n u_config/_0184_
existing_net index9 u_config/_0195_
existing_net hold_n net248107
existing_net wdata2 net248023
register_output write_n {u_register_port/write_hold$_DFFE_PP_}
pin_net status2_old {u_register_port/rdata_hold[2]$_DFFE_PP_} D
pin_net id0_old {u_register_port/rdata_hold[0]$_DFFE_PP_} D
pin_net id1_old {u_register_port/rdata_hold[1]$_DFFE_PP_} D

# port register in the west port band, behind the pin's buffer and five buffers of hold delay, four of its
# own cluster's and one of the next cluster's: with four, hold at FF read +4.6 ps, under the +6 ps bar
gate quad_pin spare_pin292 spare_pin292 {A quad_bit}
flop invalid_in_n spare_w5_flop0 spare_w5_flop0
gate quad_hold_far spare_w6_hold0 spare_w6_hold0 {A quad_pin}
gate quad_hold0 spare_w5_hold0 spare_w5_hold0 {A quad_hold_far}
gate quad_hold1 spare_w5_hold1 spare_w5_hold1 {A quad_hold0}
gate quad_hold2 spare_w5_hold2 spare_w5_hold2 {A quad_hold1}
gate quad_hold3 spare_w5_hold3 spare_w5_hold3 {A quad_hold2}
flop_data invalid_in_n quad_hold3

# signals to the front end's clusters l57 and l56
gate invalid_near_n spare_l4_buf4 spare_l4_buf4 {A invalid_in_n}
gate invalid_far_n spare_l11_buf4 spare_l11_buf4 {A invalid_near_n}
gate tile_start_far_n spare_l1_buf4 spare_l1_buf4 {A tile_start_n}
gate valid_near_n spare_l58_buf2 spare_l58_buf2 {A valid_n}

# a tile's first quad in stage 1, by configuration bank
gate take spare_l57_nor2 spare_l57_nor2 {A valid_near_n B tile_start_far_n}
gate tile spare_l57_inv0 spare_l57_inv0 {A tile_n}
gate take0 spare_l57_ao21 spare_l57_ao21 {A1 take A2 tile_n}
gate take1 spare_l56_ao21 spare_l56_ao21 {A1 take A2 tile}

# history invalid of each bank, loaded with the bank's first quad
flop bank0_n spare_l57_flop spare_l57_flop
gate bank0 spare_l57_inv1 spare_l57_inv1 {A bank0_n}
gate load0_n spare_l57_nand2 spare_l57_nand2 {A take0 B invalid_far_n}
gate next0 spare_l57_oa21 spare_l57_oa21 {A1 take0 A2 bank0 B load0_n}
flop_data bank0_n next0
flop bank1_n spare_l56_flop spare_l56_flop
gate bank1 spare_l56_inv0 spare_l56_inv0 {A bank1_n}
gate load1_n spare_l56_nand2 spare_l56_nand2 {A take1 B invalid_far_n}
gate next1 spare_l56_oa21 spare_l56_oa21 {A1 take1 A2 bank1 B load1_n}
flop_data bank1_n next1

# the set of STATUS[2], registered in the front end
gate take_n spare_l56_inv1 spare_l56_inv1 {A take}
gate seen_set spare_l56_nor2 spare_l56_nor2 {A take_n B invalid_far_n}
flop taken_n spare_l58_flop spare_l58_flop
flop_data taken_n seen_set
gate taken_near_n spare_l58_buf4 spare_l58_buf4 {A taken_n}
gate taken_b_n spare_l70_buf4 spare_l70_buf4 {A taken_near_n}
gate taken_c_n spare_l82_buf4 spare_l82_buf4 {A taken_b_n}
gate taken_east_n spare_l92_buf4 spare_l92_buf4 {A taken_c_n}

# east: the enable bit of the configuration copy, each bank over a chain of buffers, ahead of the copy's
# hold buffer
gate bank0_near spare_l57_buf4 spare_l57_buf4 {A bank0_n}
gate bank0_b spare_l68_buf4 spare_l68_buf4 {A bank0_near}
gate bank0_c spare_l73_buf4 spare_l73_buf4 {A bank0_b}
gate bank0_east spare_l84_buf4 spare_l84_buf4 {A bank0_c}
gate enable0 spare_l21_ao21 spare_l21_ao21 {A1 enable0_old A2 bank0_east}
rewire hold311040 A enable0
gate bank1_near spare_l56_buf4 spare_l56_buf4 {A bank1_n}
gate bank1_b spare_l69_buf4 spare_l69_buf4 {A bank1_near}
gate bank1_c spare_l113_buf4 spare_l113_buf4 {A bank1_b}
gate bank1_d spare_l74_buf4 spare_l74_buf4 {A bank1_c}
gate bank1_east spare_l112_buf4 spare_l112_buf4 {A bank1_d}
# An OA21 with both A inputs on one signal is an AND2. On run 24 the AO21 of this cluster left an M2 end
# of line between its A2 pin and the cluster's tie-low net, with either signal on A2.
gate enable1 spare_l22_oa21 spare_l22_oa21 {A1 enable1_old A2 enable1_old B bank1_east}
rewire hold310721 A enable1

# STATUS[2], set by a registered tile with the bit and cleared by writing 1, a set winning over a clear
flop seen_n spare_l19_flop spare_l19_flop
gate clear_select spare_l19_nor2 spare_l19_nor2 {A index6_n B write_strobe_n}
gate clear_n spare_l19_nand2 spare_l19_nand2 {A clear_select B wdata2}
gate seen spare_l19_inv1 spare_l19_inv1 {A seen_n}
gate seen_keep spare_l19_ao21 spare_l19_ao21 {A1 seen A2 clear_n}
gate taken spare_l19_inv0 spare_l19_inv0 {A taken_east_n}
gate seen_next spare_l19_oa21 spare_l19_oa21 {A1 taken A2 seen_keep B hold_n}
flop_data seen_n seen_next
gate seen_near spare_l19_buf4 spare_l19_buf4 {A seen}

# STATUS read
gate read_allowed_n spare_l94_nand2 spare_l94_nand2 {A access B write_n}
gate read6 spare_l94_nor2 spare_l94_nor2 {A index6_n B read_allowed_n}
gate status2_new spare_l94_ao21 spare_l94_ao21 {A1 read6 A2 seen_near B status2_old}
rewire {u_register_port/rdata_hold[2]$_DFFE_PP_} D status2_new

# ID revision byte 0x02: bit 0 cleared and bit 1 set on a read of register 9. The constant 1 of the OR is
# an inverter whose input stays on its cluster's tie-low net.
gate read_allowed spare_l94_inv0 spare_l94_inv0 {A read_allowed_n}
gate index9_near spare_l19_buf2 spare_l19_buf2 {A index9}
gate id_access_n spare_l132_nand2 spare_l132_nand2 {A access B index9_near}
gate id_read spare_l132_ao21 spare_l132_ao21 {A1 index9_near A2 read_allowed}
gate id0_new spare_l132_oa21 spare_l132_oa21 {A1 id0_old A2 id0_old B id_access_n}
rewire {u_register_port/rdata_hold[0]$_DFFE_PP_} D id0_new
gate one spare_l94_inv1 spare_l94_inv1 {}
gate id1_new spare_l94_oa21 spare_l94_oa21 {A1 id1_old A2 id_read B one}
rewire {u_register_port/rdata_hold[1]$_DFFE_PP_} D id1_new

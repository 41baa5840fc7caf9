# Each macro's clock gate comes off the clock before the tree is built, and goes back on an earlier level of
# it afterwards (clock_repair.tcl). The tree builder would otherwise balance the macros with the registers,
# and every macro input would need hold buffers for its 50 ps hold.

global macro_clocks
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeram_256x128}} continue
    set net [[$inst findITerm clk] getNet]
    set gate NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq "NULL" || [llength [$net getITerms]] != 2} {
        error "clock_tree.tcl: [$inst getName] is not clocked by a clock gate of its own"
    }
    set pin [$gate findITerm CLK]
    dict set macro_clocks [$inst getName] [list [$gate getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock tree: [dict size $macro_clocks] macro clock gates held off the tree"

# Clock wires are estimated on M5, not at the platform's default of 51 ohm/um. The leaves aim under the
# 50 ps limit, and the skew bound keeps the port registers within sign-off's 30 ps.
set_wire_rc -clock -layer M5

# The tree is built of SLVT buffers. Left to choose, the builder took RVT buffers on the RTL with the
# register copies, and the tree came out 516 to 533 ps deep at SS, against 309 to 330 ps with this list.
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -max_slew 40 -max_skew 30 \
    -buf_list $tree_buffers]

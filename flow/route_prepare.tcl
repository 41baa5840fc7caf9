# Global route: layers and the split timing repair

# The grid again, with two rows of cuts in its stacks from M5 to M8 in place of eight, which frees M6 beside
# the strap columns for the wires that run west to east (flow/pdn.tcl). Its straps, rails and pins are
# those of the floorplan's grid.
pdngen -ripup
pdngen -reset
set pdn_stack_rows 2
source $::env(BLOCK_FLOW)/pdn.tcl
pdngen
source $::env(BLOCK_FLOW)/layers.tcl
source $::env(BLOCK_FLOW)/hold_repair.tcl
source $::env(BLOCK_FLOW)/design_repair.tcl

# Hold on global routes is repaired only at ends that fail, with no margin. Run 7 padded 5,292 hold
# buffers here at ends that met by up to 4 ps, and run 8 still 5,236 at a margin of 0. The ECO after
# routing repairs hold on extracted wires.
set ::env(HOLD_SLACK_MARGIN) 0
set ::hold_repair_options $::env(GRT_HOLD_OPTIONS)

# Clock trunks on M6 and M7
# The clock layers cover only nets that reach no register clock pin, and the router counts a clock gate's
# clock pin as one. Run 12 left 44 of 961 upper nets, most of them feeding clock gates, with pieces on M3 to
# M5, so every net of the tree that drives another tree cell is held to M6 and M7 by name.
set block [ord::get_db_block]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set seen {}
set trunks {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set next {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    if {[llength $next]} {
        lappend trunks [get_nets [regsub -all {([][*?\\])} [$net getName] {\\\1}]]
        lappend queue {*}$next
    }
}
{*}$::env(NET_LAYERS_COMMAND) M6-M7 $trunks
puts "Clock trunks: [llength $trunks] nets held to M6 and M7"

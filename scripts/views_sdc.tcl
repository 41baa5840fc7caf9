# Constraints of one mode as the open timer reads them on the final layout, for the hand-off
# The open timer resolves each port's reference register as sign-off does. Resolved in the layout tool, the
# functional constraints of run 18 named another register, whose arrival lay about 2 ps later, and read
# setup 2.0 ps below sign-off.

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

foreach name {VIEW_DIR VIEW_MODE} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 2
    }
}
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
need_file constraints/tru_$mode.sdc "constraints of mode $mode"
need_file $views/tru.v "netlist view"
need_file $views/tru_slow.spef "slow corner SPEF"

if {[info exists ::env(VIEW_THREADS)]} {
    set_thread_count $::env(VIEW_THREADS)
}
read_kit_lefs
read_corner_liberty SS
read_verilog $views/tru.v
link_design tru
set_cmd_units -time ps -capacitance fF
set ::env(CHECK_SPEF) $views/tru_slow.spef
read_parasitics

# With the tree built, each port delay names the register whose arrival is nearest the mean, so the file
# stands alone and needs neither the grade script nor the sign-off helper.
set ::clock_tree_built 1
read_sdc constraints/tru_$mode.sdc
read_spef $views/tru_slow.spef
set_propagated_clock [all_clocks]
write_sdc $views/tru_$mode.sdc
puts [format "VIEW SDC %s setup %.1f ps hold %.1f ps at SS" $mode [worst_slack -max] [worst_slack -min]]

# Power of the spare cells at TT in functional mode, without wire parasitics: the leakage of every spare and
# the internal power of the spare flops' clock pins, at the default activity

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

read_kit_lefs
read_corner_liberty TT
read_final_def
set ::clock_tree_built 1
read_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
set spares [get_cells spare_*]
if {[llength $spares] == 0} {
    puts "FAIL: no spare cells"
    exit 2
}
report_power -instances $spares -digits 6
report_power -digits 6

# Parasitics of the final layout as sign-off extracts them, in the open layout tool
# The layout tool's own extraction leaves out the kit's via resistances (runs/hold_margin.rst), so the routed
# ECO and the views take their SPEF from here. The layout comes as a DEF, since the open tool cannot read the layout tool's
# database.

source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 2
    }
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
puts "EXTRACT cut resistance [set_cut_resistance $::env(PLATFORM_DIR)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT written $::env(EXTRACT_SPEF)"

# Hand-off views of one corner from the final database, in a layout session of its own

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

foreach name {VIEW_DB VIEW_DIR VIEW_CORNER VIEW_SDC SEPARATE_INPUTS_COMMAND} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 2
    }
}
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
need_file $::env(VIEW_DB) "final database"
need_file $::env(VIEW_SDC) "view constraints"

if {[info exists ::env(VIEW_THREADS)]} {
    set_thread_count $::env(VIEW_THREADS)
}
read_db $::env(VIEW_DB)
read_corner_liberty $kit_corner
set_cmd_units -time ps -capacitance fF

# parasitics
# The views' SPEF comes from the open layout tool with the kit's via resistances (scripts/extract.tcl).
set spef $views/tru_$corner.spef
need_file $spef "SPEF"
read_spef $spef

# The constraints are read with the tree built, so that the port budgets count from the mean register
# arrival. The SPEF is read again after them because their port loads come after the first reading.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

# write_timing_model adds any source latency to the arcs, and the chip brings its own.
set_clock_latency -source 0 [all_clocks]

# Inputs of a gate that carry one signal are timed one by one, as the open timer and sign-off time them.
# Timed as switching together, the model's early arcs at the ready and valid outputs and its hold at
# reg_wdata[0] came out 7 to 13.5 ps pessimistic against the block at SS.
{*}$::env(SEPARATE_INPUTS_COMMAND)

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "VIEW %s setup %.1f ps hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name tru_$corner -cell_name tru $views/tru_$corner.lib

# The abstract and the netlists come from the slow session only.
if {$corner ne "slow"} {
    exit
}

# abstract
# The layout tool blocks every layer in use over the whole die, M8 and M9 too, and gives the supplies only
# their M9 pins. The chip connects to the grid's M8 and M9 straps and may route between them, so the
# supply pins are redrawn from the straps and the obstructions kept on M1 to M7 alone.
write_abstract_lef -bloat_occupied_layers $views/tru_abstract.lef
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set supply_layers {M8 M9}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL: no supply net $name"
        exit 2
    }
    foreach layer $supply_layers {
        set straps($name,$layer) {}
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} continue
            set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {double($value) / $micron}]
            }]
            lappend straps($name,$layer) $rect
        }
    }
    foreach layer $supply_layers {
        if {![llength $straps($name,$layer)]} {
            puts "FAIL: the grid draws no $layer strap of $name"
            exit 2
        }
    }
}

set source [open $views/tru_abstract.lef]
set lef [open $views/tru.lef w]
set section ""
set skipping 0
set supplies_done {}
while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$skipping} {
        if {$first eq "END"} {
            set skipping 0
        }
        continue
    }
    if {$first eq "PIN" && [lindex $words 1] in {VDD VSS}} {
        set section [lindex $words 1]
    } elseif {$section in {VDD VSS} && $first eq "PORT"} {
        set skipping 1
        if {$section in $supplies_done} continue
        puts $lef $line
        foreach layer $supply_layers {
            puts $lef "      LAYER $layer ;"
            foreach rect $straps($section,$layer) {
                puts $lef "        RECT  [join $rect { }] ;"
            }
        }
        puts $lef "    END"
        lappend supplies_done $section
        continue
    } elseif {$section in {VDD VSS} && $first eq "END"} {
        set section ""
    } elseif {$first eq "OBS"} {
        set section obs
        set keep 1
    } elseif {$section eq "obs" && $first eq "LAYER"} {
        set keep [expr {[lindex $words 1] in {M1 M2 M3 M4 M5 M6 M7}}]
        if {!$keep} continue
    } elseif {$section eq "obs" && $first eq "END"} {
        set section ""
    } elseif {$section eq "obs" && !$keep} {
        continue
    }
    puts $lef $line
}
close $source
close $lef
if {[lsort $supplies_done] ne {VDD VSS}} {
    puts "FAIL: the abstract has supply pins [lsort $supplies_done], not VDD and VSS"
    exit 2
}
foreach name {VDD VSS} {
    foreach layer $supply_layers {
        puts "VIEW LEF $name $layer [llength $straps($name,$layer)] straps"
    }
}
write_verilog $views/tru_physical.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/tru.v
puts "VIEW slow written"

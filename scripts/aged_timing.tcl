# Aged setup and hold at SS and FF in every mode, on the final layout

set script [file normalize [info script]]
source [file join [file dirname $script] read_layout.tcl]

set report_dir build/checks/aged_timing
if {[info exists ::env(CHECK_REPORT_DIR)]} {
    set report_dir $::env(CHECK_REPORT_DIR)
}
file mkdir $report_dir

set modes {func constraints/tru_func.sdc shift constraints/tru_shift.sdc}
if {[info exists ::env(CHECK_MODES)]} {
    set modes $::env(CHECK_MODES)
}
set corners {SS FF}
if {[info exists ::env(CHECK_CORNERS)]} {
    set corners $::env(CHECK_CORNERS)
}

# The grade's end-of-life derates. A mode whose SDC does not bring at least these is not aged timing.
set grade_late 1.113
set grade_early 0.912

# one mode at one corner
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)

    # Design-wide cell derates as the SDC sets them, seen on their way in.
    set ::derates {}
    proc note_derate {command op} {
        set words [lrange $command 1 end]
        if {"-cell_delay" ni $words || [llength $words] != 3} {
            return
        }
        foreach side {-late -early} {
            if {$side in $words} {
                lappend ::derates [list $side [lindex $words end]]
            }
        }
    }
    trace add execution set_timing_derate enter note_derate
    set parasitics [open_session $modes]

    set result [open $report_dir/result_${mode}_${corner}.txt w]
    foreach derate $::derates {
        puts $result [list derate {*}$derate]
    }

    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            # path group as the timer forms it
            set clock [$end target_clk]
            set role [$end check_role]
            if {[$end is_path_delay]} {
                set group path_delay
            } elseif {[$end is_gated_clock]} {
                set group gating
            } elseif {$role in {recovery removal}} {
                set group async
            } elseif {$clock eq "NULL"} {
                set group unclocked
            } else {
                set group [get_name $clock]
            }
            set start [get_full_name [get_property $end startpoint]]
            set stop [get_full_name [get_property $end endpoint]]
            puts $result [list group $delay $group $role [get_property $end slack] $start $stop]
        }
        puts $result [list paths $delay [llength $ends]]
        report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
            > $report_dir/paths_${mode}_${corner}_$delay.txt
    }
    # worst setup path from a flop to a flop, which the groups above can hide behind a port path
    set flop_ends [find_timing_paths -path_delay max -from [all_registers -edge_triggered -clock_pins] \
        -to [all_registers -edge_triggered -data_pins] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $flop_ends]} {
        set end [lindex $flop_ends 0]
        puts $result [list registers [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    } else {
        puts $result [list registers none]
    }
    puts $result [list parasitics $parasitics]
    close $result

    # pins asked for by name (CHECK_ENDPOINTS), such as the ends of an ECO's new paths
    if {[info exists ::env(CHECK_ENDPOINTS)]} {
        set report [open $report_dir/endpoints_${mode}_${corner}.txt w]
        foreach name $::env(CHECK_ENDPOINTS) {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                puts $report [list missing $name]
                continue
            }
            foreach delay {max min} {
                set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
                set slack [expr {$path eq "" ? "none" : [get_property $path slack]}]
                puts $report [list $delay $name $slack]
            }
        }
        close $report
    }
    exit 0
}

# every mode at every corner
set lines {}
set failed 0
set done {}
foreach session [run_sessions $script $modes $corners $report_dir] {
    lassign $session mode corner result_file
    set handle [open $result_file]
    set content [read $handle]
    close $handle
    set late {}
    set early {}
    foreach record [split [string trim $content] \n] {
        switch -- [lindex $record 0] {
            derate {
                lassign $record - side value
                if {$side eq "-late"} {
                    lappend late $value
                } elseif {$side eq "-early"} {
                    lappend early $value
                }
            }
            group {
                lassign $record - delay group role slack start stop
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                if {![string is double -strict $slack]} {
                    lappend lines "$mode $corner $check $group: no slack read ($slack)"
                    set failed 1
                    continue
                }
                lappend lines [format "%-6s %-3s %-5s %-10s %-16s %9.1f ps  %s" $mode $corner $check $group $role $slack $stop]
                if {$slack < 0} {
                    set failed 1
                }
            }
            paths {
                lassign $record - delay count
                if {$count == 0} {
                    lappend lines "$mode $corner: no [expr {$delay eq "max" ? "setup" : "hold"}] path found"
                    set failed 1
                }
            }
            registers {
                lassign $record - slack start stop
                if {![string is double -strict $slack]} {
                    lappend lines "$mode $corner: no path from a flop to a flop found"
                    set failed 1
                    continue
                }
                lappend lines [format "%-6s %-3s %-5s %-10s %-16s %9.1f ps  %s from %s" $mode $corner setup flops \
                    "flop to flop" $slack $stop $start]
                if {$slack < 0} {
                    set failed 1
                }
            }
            parasitics {
                set parasitics [lindex $record 1]
            }
            default {
                lappend lines "unparsed line in $result_file: $record"
                set failed 1
            }
        }
    }
    if {![llength $late] || [tcl::mathfunc::max {*}$late] < $grade_late
        || ![llength $early] || [tcl::mathfunc::min {*}$early] > $grade_early} {
        set late [expr {[llength $late] ? [join $late ", "] : "none"}]
        set early [expr {[llength $early] ? [join $early ", "] : "none"}]
        lappend lines "$mode $corner: the SDC does not set the grade's cell derates ($grade_late late, $grade_early early); found late $late, early $early"
        set failed 1
    }
    lappend done "$mode $corner"
}
set failed [expr {$failed || $::sessions_failed}]

puts "Aged timing on $::env(CHECK_DEF), worst slack by mode, corner, check and path group"
puts [format "%-6s %-3s %-5s %-10s %-16s %12s  %s" mode corner check group "timing check" slack endpoint]
foreach line $lines {
    puts $line
}
puts "Timed: [expr {[llength $done] ? [join $done {, }] : "nothing"}]. Paths in $report_dir."
if {[info exists parasitics]} {
    puts "Parasitics: $parasitics"
}
if {$failed} {
    puts "AGED TIMING FAIL"
    exit 1
}
puts "AGED TIMING PASS"
exit 0

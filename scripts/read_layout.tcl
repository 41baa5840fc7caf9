# Kit views and the final layout for the check scripts

if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]
set macros {fakeram7_64x256 fakeram_256x128}
if {[info exists ::env(CHECK_MACROS)]} {
    set macros $::env(CHECK_MACROS)
}

proc need_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        puts "FAIL: cannot read the $what ($path)"
        exit 2
    }
}

# Standard cells of one corner (SS, FF or TT) in all three Vt flavours, then the macros. The macros have a
# typical view only, which stands in at every corner. The cells come first because they set the units.
proc read_corner_liberty {corner {scene ""}} {
    # The kit ships a later SIMPLE release at FF only, so the releases are named as the flow names them.
    set files {}
    foreach flavour {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
        }
    }
    foreach macro $::macros {
        lappend files $::platform/lib/NLDM/$macro.lib
    }
    foreach file $files {
        need_file $file "Liberty file"
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

proc read_kit_lefs {} {
    set files [list $::platform/lef/asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        lappend files $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::macros {
        lappend files $::platform/lef/$macro.lef
    }
    foreach file $files {
        need_file $file "LEF"
        read_lef $file
    }
}

proc read_final_def {} {
    if {![info exists ::env(CHECK_DEF)]} {
        puts "FAIL: CHECK_DEF names no layout"
        exit 2
    }
    need_file $::env(CHECK_DEF) "layout DEF"
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        puts "FAIL: the layout $::env(CHECK_DEF) holds no instances"
        exit 2
    }

    # The SPEF reader finds no instance or net whose flat name holds a bracket, a backslash or a slash (a
    # hierarchical name flattened into the DEF), so our own extraction runs on names with those replaced by
    # underscores. Reports then show the replaced names.
    if {[info exists ::env(CHECK_PLAIN_NAMES)] && $::env(CHECK_PLAIN_NAMES)} {
        foreach {kind objects} [list Inst [$block getInsts] Net [$block getNets]] {
            foreach object $objects {
                set name [$object getName]
                if {![regexp {[][\\/]} $name]} {
                    continue
                }
                set plain [string map {"\\\[" _ "\\\]" _ "\[" _ "\]" _ / _} $name]
                if {[$block find$kind $plain] ne "NULL"} {
                    puts "FAIL: $name and another [string tolower $kind] both become $plain"
                    exit 2
                }
                $object rename $plain
            }
        }
    }
}

# Parasitics from a SPEF where one is given, or extracted here from the routed wires. A SPEF must annotate
# every net that has a load, or the layout and the SPEF do not belong together.
proc read_parasitics {} {
    if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
        set_cut_resistance $::platform
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        return "extracted from the routed wires"
    }
    need_file $::env(CHECK_SPEF) "SPEF"
    read_spef $::env(CHECK_SPEF)
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set block [ord::get_db_block]
    set missing {}
    set listing 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
            continue
        }
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set partial [lindex $line 1]
            set listing 0
            continue
        }
        if {!$listing || $line eq ""} {
            continue
        }
        set slash [string last / $line]
        if {$slash < 0} {
            set term [$block findBTerm $line]
        } else {
            set inst [$block findInst [string range $line 0 $slash-1]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $line $slash+1 end]]}]
        }
        if {$term eq "NULL"} {
            lappend missing $line
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $line
        }
    }
    if {![info exists partial]} {
        puts "FAIL: no parasitic annotation report to read"
        exit 2
    }
    if {[llength $missing] || $partial} {
        puts "FAIL: $::env(CHECK_SPEF) leaves [llength $missing] loaded drivers and $partial partly without\
            parasitics, such as [lrange $missing 0 2]"
        exit 2
    }
    return "SPEF $::env(CHECK_SPEF)"
}

# Runs the calling script once for each mode and corner, each in a session of its own as sign-off times them,
# two at a time unless CHECK_JOBS says otherwise, and returns {mode corner result_file} for those that
# finished. A session that stops is a failure. Without a SPEF the wires are extracted once here and every
# session reads the result.
proc run_sessions {script modes corners report_dir} {
    if {![info exists ::env(CHECK_DEF)]} {
        puts "FAIL: CHECK_DEF names no layout"
        exit 2
    }
    need_file $::env(CHECK_DEF) "layout DEF"
    if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
        set ::env(CHECK_PLAIN_NAMES) 1
        read_kit_lefs
        read_corner_liberty [lindex $corners 0]
        read_final_def
        read_parasitics
        write_spef $report_dir/extracted.spef
        set ::env(CHECK_SPEF) $report_dir/extracted.spef
    }
    set jobs 2
    if {[info exists ::env(CHECK_JOBS)]} {
        set jobs $::env(CHECK_JOBS)
    }
    set pending {}
    foreach {mode sdc} $modes {
        foreach corner $corners {
            lappend pending [list $mode $corner]
        }
    }

    # Sessions run in batches of jobs; closing a session's pipe waits for it and raises its failure.
    set finished {}
    set ::sessions_failed 0
    while {[llength $pending]} {
        set batch [lrange $pending 0 $jobs-1]
        set pending [lrange $pending $jobs end]
        set running {}
        foreach session $batch {
            lassign $session mode corner
            set log $report_dir/${mode}_${corner}.log
            file delete -force $report_dir/result_${mode}_${corner}.txt
            set command [list env CHECK_MODE=$mode CHECK_CORNER=$corner [info nameofexecutable] -no_splash -exit $script]
            lappend running [list $mode $corner $log [open "|$command >& $log" w]]
        }
        foreach session $running {
            lassign $session mode corner log channel
            set result_file $report_dir/result_${mode}_${corner}.txt
            set code [catch {close $channel}]
            if {$code || ![file exists $result_file]} {
                puts "FAIL: $mode $corner: the session stopped; see $log"
                foreach line [split [exec tail -5 $log] \n] {
                    puts "    $line"
                }
                set ::sessions_failed 1
                continue
            }
            lappend finished [list $mode $corner $result_file]
        }
    }
    return $finished
}

# Reads the layout and timing views of one mode at one corner, with clocks propagated through the built tree.
proc open_session {modes} {
    read_kit_lefs
    read_corner_liberty $::env(CHECK_CORNER)
    set_cmd_units -time ps -capacitance fF
    read_final_def
    set parasitics [read_parasitics]
    set ::clock_tree_built 1
    set mode $::env(CHECK_MODE)
    if {![dict exists $modes $mode]} {
        puts "FAIL: no SDC for mode $mode"
        exit 2
    }
    need_file [dict get $modes $mode] "SDC of mode $mode"
    read_sdc [dict get $modes $mode]
    if {[llength [all_clocks]] == 0} {
        puts "FAIL: mode $mode defines no clock"
        exit 2
    }
    set_propagated_clock [all_clocks]
    return $parasitics
}

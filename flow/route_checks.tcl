# Checks of the routed design: constraints, macros, supplies, wiring, router DRC and slack. Prints a FAIL
# line for each fault and "ROUTE CHECKS PASS" only when there is none.

source $::env(SCRIPTS_DIR)/load.tcl
set stage 5_route
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

# Input bits that reach no logic, from the unread_input entries of the sign-off configuration
set unread {}
set config signoff/tru.toml
if {[info exists ::env(CHECK_CONFIG)]} {
    set config $::env(CHECK_CONFIG)
}
set channel [open $config]
foreach entry [lrange [split [regsub -all {\n\[\[} [read $channel] "\x01"] "\x01"] 1 end] {
    if {![string match {allow]]*} $entry] || ![regexp {\nwhat *= *"unread_input"} $entry]} continue
    if {![regexp {\nnames *= *\[([^]]*(?:\][^]]*)*?)\]\s*\n} $entry -> list]} {
        fail "an unread_input entry of signoff/tru.toml has no names list"
        continue
    }
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $list] {
        lappend unread $name
    }
}
close $channel

# unconstrained endpoints under the flow constraints, as the timer's own setup check counts them
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set endpoints [regexp -all -inline -line {^  \S+$} $text]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count] && [llength $endpoints] != $count} {
    fail "$count unconstrained endpoints, but [llength $endpoints] names read from the report"
}
set others {}
foreach endpoint $endpoints {
    set endpoint [string trim $endpoint]
    if {$endpoint ni $unread} {
        lappend others $endpoint
    }
}
puts "[expr {[llength $endpoints] - [llength $others]}] unconstrained endpoints listed as unread inputs"
if {[llength $others]} {
    fail "[llength $others] unconstrained endpoints: [join [lrange $others 0 19]]"
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "[llength $boxes] macros checked"
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# supplies: every supply pin of every instance on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
            }
        }
    }
}
if {$open_supplies > 5} {
    fail "$open_supplies supply pins unconnected in all"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

# wiring: every signal net with two or more pins has routed wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} {
            fail "net [$net getName] is not routed"
        }
    }
}
if {$unrouted > 5} {
    fail "$unrouted nets not routed in all"
}

# router DRC, from the router's own report
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[info exists ::env(CHECK_DRC_REPORT)]} {
    set report $::env(CHECK_DRC_REPORT)
}
if {![file exists $report]} {
    fail "no router DRC report $report"
} else {
    set channel [open $report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$markers} {
        fail "$markers router DRC violations in $report"
    }
}

# Slack on extracted wires, setup at SS and hold at FF. A miss passes only while signoff/pending has a row
# for the slack check with that kind of item (tru:slack, or tru:slack:setup/... for setup alone) and the
# slack is no worse than the figure given on that row.
# The slack is read as sign-off reads it, on the open layout tool's extraction and with a gate's inputs
# timed one by one.
source $::env(BLOCK_FLOW)/open_extract.tcl
{*}$::env(SEPARATE_INPUTS_COMMAND)
read_open_extraction $::env(RESULTS_DIR)/route_checks.spef $::env(LOG_DIR)/route_checks_extract.log
set listed {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach row [split [read $channel] \n] {
        set key [lindex $row 0]
        lassign [split $key :] name check item
        if {![string match $name tru] || $check ne "slack"} continue
        regexp {(-?[0-9.]+) ?ps} $row -> figure
        foreach kind {setup hold} {
            if {$item eq "" || [lindex [split $item /] 0] eq $kind} {
                dict set listed $kind [expr {[info exists figure] ? $figure : "none"}]
            }
        }
        unset -nocomplain figure
    }
    close $channel
}
foreach {kind corner side} {setup slow -max hold fast -min} {
    set slack [worst_slack $side -corner $corner]
    puts [format "%s slack at %s: %.1f ps" $kind $corner $slack]
    if {$slack >= 0} continue
    if {![dict exists $listed $kind]} {
        fail [format "%s slack %.1f ps at %s, and signoff/pending lists no %s miss" $kind $slack $corner $kind]
    } elseif {[dict get $listed $kind] eq "none" || $slack < [dict get $listed $kind]} {
        fail [format "%s slack %.1f ps at %s, worse than the figure listed in signoff/pending (%s)" \
            $kind $slack $corner [dict get $listed $kind]]
    }
}

# constraints of each mode as committed: every name they use must match something
set mode_sdcs {constraints/tru_func.sdc constraints/tru_shift.sdc}
if {[info exists ::env(CHECK_SDC_FILES)]} {
    set mode_sdcs $::env(CHECK_SDC_FILES)
}
foreach sdc $mode_sdcs {
    puts "reading $sdc"
    read_sdc $sdc
}

if {$failures} {
    puts "ROUTE CHECKS FAIL: $failures"
    exit 1
}
puts "ROUTE CHECKS PASS"

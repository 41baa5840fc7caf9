# Scan stitching by location, after the first global placement
#
# Chains never mix clocks: the last chain takes the reg_clk flops and the others share the gpu_clk flops.
# Each chain takes one upright strip of the core with an equal share of its clock's flops, and runs north
# through the strip's west half and back south through its east half. Both ends then lie near the south
# edge, where the scan ports are, and scan_out meets its functional budget from the last flop. A
# synchronizer's first stage is always followed by its second stage, so no chain ends on a first stage and a
# first stage drives nothing but its second stage.

# Spare cells come first, so that their flops join the chains (flow/spare_cells.tcl).
source $::env(BLOCK_FLOW)/spare_cells.tcl

# The flow sources this file inside a procedure, so the procedures below share these as globals.
global block follower
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set most_flops 500

proc is_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock port that reaches a clock net, through buffers, inverters and clock gates.
proc clock_of {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set from [driver $net]
        if {$from eq "NULL"} {
            return ""
        }
        set inst [$from getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [input_net $inst]
        } else {
            return ""
        }
    }
    return ""
}

# Flops within a few cells before a net, and the loads of a net within a few cells after it. Buffers and
# inverters do not count, and the search stops at flops, ports and macros.
proc flops_before {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    set from [driver $net]
    if {$from eq "NULL"} {
        return $found
    }
    set inst [$from getInst]
    if {[is_flop $inst]} {
        return [list $inst]
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return $found
    }
    set next [expr {[is_buffer $inst] ? $depth : $depth - 1}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found {*}[flops_before [$iterm getNet] $next]
        }
    }
    return [lsort -unique $found]
}

proc loads_after {net depth} {
    set found {}
    if {[llength [$net getBTerms]]} {
        lappend found port
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_flop $inst] || [$master isSequential] || [$master isBlock] || ($depth == 1 && ![is_buffer $inst])} {
            lappend found $inst
            continue
        }
        set next [expr {[is_buffer $inst] ? $depth : $depth - 1}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[loads_after [$output getNet] $next]
            }
        }
    }
    return [lsort -unique $found]
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        set clock [clock_of [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            error "scan_stitch.tcl: no clock port found for [$inst getName]"
        }
        dict set domain $inst $clock
        dict lappend flops $clock $inst
    }
}

# Synchronizer stages. A first stage takes only flops of the other clock or reset synchronizers into its D
# (its own reset gate may stand between) and drives one flop alone, its next stage. A pair that is no
# synchronizer but looks like one only stays together in its chain, which costs nothing.
set follower {}
foreach inst [dict keys $domain] {
    set clock [dict get $domain $inst]
    set sources [flops_before [[$inst findITerm D] getNet] 3]
    set foreign [llength $sources]
    foreach source $sources {
        if {[dict exists $domain $source] && [dict get $domain $source] eq $clock} {
            set foreign 0
        }
    }
    if {!$foreign} continue
    set loads [loads_after [[$inst findITerm QN] getNet] 3]
    set next [lindex $loads 0]
    if {[llength $loads] == 1 && [dict exists $domain $next] && [dict get $domain $next] eq $clock} {
        dict set follower $inst $next
    }
}

# Units: a flop with the stages that follow it, which travel with it, placed where the flop is.
proc units_of {insts} {
    set later {}
    foreach next [dict values $::follower] {
        dict set later $next 1
    }
    set units {}
    foreach inst $insts {
        if {[dict exists $later $inst]} continue
        set unit [list $inst]
        set seen [dict create $inst 1]
        while {[dict exists $::follower [lindex $unit end]]} {
            set next [dict get $::follower [lindex $unit end]]
            if {[dict exists $seen $next]} break
            dict set seen $next 1
            lappend unit $next
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# Cuts the units, west to east, into strips of near-equal flop counts, and orders each strip north along its
# west half and south along its east half.
proc chains_of {units count} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set strips {}
    set strip {}
    set filled 0
    foreach unit [lsort -integer -index 0 $units] {
        lappend strip $unit
        incr filled [llength [lindex $unit 2]]
        if {$filled >= round(double($total) * ([llength $strips] + 1) / $count) && [llength $strips] < $count - 1} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip
    set chains {}
    foreach strip $strips {
        set xs [lsort -integer [lmap unit $strip { lindex $unit 0 }]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set up {}
        set down {}
        foreach unit $strip {
            if {[lindex $unit 0] < $middle} {
                lappend up $unit
            } else {
                lappend down $unit
            }
        }
        set chain {}
        foreach unit [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {
            lappend chain {*}[lindex $unit 2]
        }
        lappend chains $chain
    }
    return $chains
}

set chain_count [llength [get_ports scan_in*]]
foreach clock [dict keys $flops] {
    if {$clock ni {gpu_clk reg_clk}} {
        error "scan_stitch.tcl: flops on an unexpected clock $clock"
    }
}
set gpu_chains [chains_of [units_of [dict get $flops gpu_clk]] [expr {$chain_count - 1}]]
set reg_chains [chains_of [units_of [dict get $flops reg_clk]] 1]

# Takes the port off whatever the RTL tied it to, and joins it to a net.
proc join_port {name net} {
    set port [$::block findBTerm $name]
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $net} {
        set from [driver $old]
        $port disconnect
        if {$from ne "NULL" && [llength [$old getITerms]] == 1} {
            set inst [$from getInst]
            set tie [input_net $inst]
            odb::dbInst_destroy $inst
            if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
                odb::dbInst_destroy [[driver $tie] getInst]
                odb::dbNet_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}

set stitched 0
foreach flops_of_chain [concat $gpu_chains $reg_chains] {
    incr stitched [llength $flops_of_chain]
}
if {$stitched != [dict size $domain]} {
    error "scan_stitch.tcl: [dict size $domain] scan flops but $stitched in the chains"
}
set chain 0
set longest 0
foreach flops_of_chain [concat $gpu_chains $reg_chains] {
    if {[llength $flops_of_chain] > $most_flops} {
        error "scan_stitch.tcl: chain $chain would hold [llength $flops_of_chain] flops, over $most_flops"
    }
    set longest [expr {max($longest, [llength $flops_of_chain])}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops_of_chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    join_port "scan_out\[$chain\]" $previous
    incr chain
}
puts "Scan stitch: $chain chains, longest $longest flops, [dict size $follower] stages kept behind the one before"
dict for {first next} $follower {
    puts "  [$first getName] -> [$next getName]"
}

# scan_en buffer tree (flow/enable_tree.tcl)
source $::env(BLOCK_FLOW)/enable_tree.tcl
static_tree scan_en

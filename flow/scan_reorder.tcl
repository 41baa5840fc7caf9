# Scan chains reordered by clock leaf, after the tree is built
#
# The chains were stitched by location before the tree existed, so neighbours in a chain often sit on
# different gated branches, tens of ps apart, and each such link needs hold buffers. Each chain keeps its
# ports and its clock, and the flops of a clock are shared out again among its chains so that those of one
# leaf net follow each other.

global block
set block [ord::get_db_block]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# The scan flop whose SI a net reaches, through buffers and inverters; the repeaters passed are collected.
proc next_flop {net passed} {
    upvar $passed repeaters
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        set found [next_flop [$output getNet] repeaters]
        if {$found ne "NULL"} {
            lappend repeaters $inst
            return $found
        }
    }
    return NULL
}

# Where the chain's last link is taken off and put on the new last flop: the input of the output repeaters
# that serve the port alone, or the port itself. A repeater whose output also feeds other logic stays.
proc port_source {port} {
    set net [$port getNet]
    set tail $port
    while 1 {
        set from [driver_iterm $net]
        if {$from eq "NULL" || ![is_repeater [$from getInst]]} break
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
        set tail [[$from getInst] findITerm A]
        set net [$tail getNet]
    }
    return $tail
}

proc reaches {net target} {
    if {$net eq $target} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL" && [reaches [$output getNet] $target]} {
            return 1
        }
    }
    return 0
}

# The clock port that a clock net comes from, through the tree's buffers, inverters and gates
proc clock_port {net} {
    global port_of_net
    set seen {}
    while {![dict exists $port_of_net $net]} {
        lappend seen $net
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set port [[lindex $ports 0] getName]
            break
        }
        set from [driver_iterm $net]
        if {$from eq "NULL"} {
            set port ""
            break
        }
        set cell [$from getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set port ""
            break
        }
        set net [$input getNet]
    }
    if {[dict exists $port_of_net $net]} {
        set port [dict get $port_of_net $net]
    }
    foreach net $seen {
        dict set port_of_net $net $port
    }
    return $port
}
set ::port_of_net {}

set chains [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in*}]]
set dropped {}
set heads {}
set tails {}
set chain_units {}
set chain_clock {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tail [port_source [$block findBTerm "scan_out\[$chain\]"]]

    # walk the chain
    set flops {}
    set net $head
    set repeaters {}
    while 1 {
        set si [next_flop $net repeaters]
        if {$si eq "NULL"} break
        set inst [$si getInst]
        if {[lsearch -exact $flops $inst] >= 0} {
            error "scan_reorder.tcl: chain $chain loops at [$inst getName]"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![reaches $net [$tail getNet]]} {
        error "scan_reorder.tcl: chain $chain does not end at scan_out\[$chain\]"
    }

    # Units: a flop whose output also feeds the next flop's D (a synchronizer pair, a shift register)
    # keeps that flop behind it, so no chain can end on a synchronizer's first stage.
    set units {}
    set unit {}
    foreach inst $flops next [lrange $flops 1 end] {
        lappend unit $inst
        set keep 0
        if {$next ne ""} {
            set data [[$next findITerm D] getNet]
            set keep [expr {$data ne "NULL" && $data eq [[$inst findITerm QN] getNet]}]
        }
        if {!$keep} {
            lappend units $unit
            set unit {}
        }
    }

    set clocks [lsort -unique [lmap inst $flops { clock_port [[$inst findITerm CLK] getNet] }]]
    if {[llength $clocks] != 1} {
        error "scan_reorder.tcl: chain $chain has flops of the clocks {$clocks}"
    }
    lappend heads $head
    lappend tails $tail
    lappend chain_units $units
    lappend chain_clock [lindex $clocks 0]
    lappend dropped {*}$repeaters
}

# The flops of all chains of one clock are shared out again by leaf net. The leaves are taken in the
# order in which the chains met them, strip by strip, and each chain is filled with whole units up to an
# equal share. A chain then crosses from one leaf to the next about once a leaf, not once every few
# flops, and every crossing between leaves is a link that can need hold buffers.
set orders [lrepeat $chains {}]
foreach clock [lsort -unique $chain_clock] {
    set members [lsearch -all -exact $chain_clock $clock]
    set groups {}
    set count 0
    foreach chain $members {
        foreach unit [lindex $chain_units $chain] {
            dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
            incr count [llength $unit]
        }
    }
    set share [expr {($count + [llength $members] - 1) / [llength $members]}]
    set slot 0
    set filled 0
    dict for {leaf units} $groups {
        foreach unit $units {
            if {$filled > 0 && $filled + [llength $unit] > $share && $slot < [llength $members] - 1} {
                incr slot
                set filled 0
            }
            set chain [lindex $members $slot]
            dict lappend chain_order $chain $unit
            incr filled [llength $unit]
        }
    }
}

# Ends of each chain
# The first and the last flop of a chain sit on a port path (scan_in and scan_out), where sign-off holds
# every register within 5% of the period of the mean clock arrival. A flop deep in a gated branch can
# drift past that once the routed ECO strengthens its branch (run 19: a scan_out flop 58 ps late at SS).
# Each chain therefore starts and ends on a single flop of an ungated leaf whose arrival is nearest the
# mean of its clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {inst} {
    set name "[$inst getName]/CLK"
    get_property [get_pins [regsub -all {([][*?\\])} $name {\\\1}]] arrival_max_rise
}
proc gated {net} {
    global gated_net
    if {[dict exists $gated_net $net]} {
        return [dict get $gated_net $net]
    }
    set from [driver_iterm $net]
    if {$from eq "NULL"} {
        set result 0
    } elseif {[string match ICG* [[[$from getInst] getMaster] getName]]} {
        set result 1
    } else {
        set input [[$from getInst] findITerm A]
        set result [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [gated [$input getNet]]}]
    }
    dict set gated_net $net $result
    return $result
}
set ::gated_net {}
set sums {}
set counts {}
dict for {chain units} $chain_order {
    set clock [lindex $chain_clock $chain]
    foreach inst [concat {*}$units] {
        dict incr counts $clock
        dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + [clock_arrival $inst]}]
    }
}
set moved_ends 0
set worst_end 0.0
dict for {chain units} $chain_order {
    set clock [lindex $chain_clock $chain]
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    set ranked {}
    foreach unit $units {
        if {[llength $unit] != 1} continue
        set inst [lindex $unit 0]

        # Spare flops are kept from repair from here on, so no buffer could go between one and a port.
        if {[string match spare_* [$inst getName]]} continue
        set offset [expr {abs([clock_arrival $inst] - $mean)}]
        if {[gated [[$inst findITerm CLK] getNet]]} {
            set offset [expr {$offset + 1000.0}]
        }
        lappend ranked [list $offset $unit]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {[llength $ranked] >= 2} {
        set first [lindex $ranked 0 1]
        set last [lindex $ranked 1 1]
        set worst_end [expr {max($worst_end, [lindex $ranked 1 0])}]
        set middle {}
        foreach unit $units {
            if {$unit ne $first && $unit ne $last} {
                lappend middle $unit
            }
        }
        set units [concat [list $first] $middle [list $last]]
        incr moved_ends
    }
    lset orders $chain [concat {*}$units]
}
puts [format "Scan reorder: ends of %d chains on ungated leaves, at most %.1f ps from the mean" $moved_ends $worst_end]

# stitch again
set moved 0
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [lindex $heads $chain]
    set order [lindex $orders $chain]
    set longest [expr {max($longest, [llength $order])}]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr moved
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set tail [lindex $tails $chain]
    if {[$tail getNet] ne $previous} {
        $tail disconnect
        $tail connect $previous
    }
}
if {$longest > 500} {
    error "scan_reorder.tcl: a chain would hold $longest flops, over 500"
}

# Repeaters of the old links that now drive nothing go.
set removed 0
set dropped [lsort -unique $dropped]
set before -1
while {$removed != $before} {
    set before $removed
    set left {}
    foreach inst $dropped {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        } else {
            lappend left $inst
        }
    }
    set dropped $left
}
puts "Scan reorder: $chains chains, $moved scan inputs stitched again, $removed repeaters removed"
puts "Scan stitch: $chains chains, longest $longest flops, by clock leaf"

# Buffer tree of scan_en
#
# scan_en is held by case analysis in both sign-off modes, so its net is never timed and only the slew and
# load limits bind. Left to slew repair it took about 3,300 buffers in chains of small cells (run 18). It
# gets a plain tree of placed buffers instead, kept from later repair by dont_touch. The loads are cut by
# halving their box along its longer side until a group fits its budget, and each group gets a buffer at
# its centre. A group's load is counted as 0.7 fF a pin plus 0.17 fF/um (the kit's signal wire) over 1.5
# times its half perimeter. Leaf groups take at most 48 pins, 60 fF and 70 um, the levels above at most 8
# buffers, 80 fF and 120 um, and from the fourth level up at most 4, with repeaters every 70 um. Each buffer
# starts as BUFx6f and is sized up while the slowest pin of its net on estimated wires is over 70 ps, which
# leaves 30% of the 100 ps limit for detours and extraction.

set ::tree_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_L}
set ::tree_target 70.0
set ::tree_block [ord::get_db_block]
set ::tree_micron [$::tree_block getDbUnitsPerMicron]
set ::tree_reach [expr {70 * $::tree_micron}]

proc center_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves a list of {x y item} along the longer side of its box until each part fits {most budget reach},
# with the budget in fF and the reach in um. An empty limit list takes only the count.
proc groups_of {nodes most limits} {
    set xs [lsort -integer [lmap node $nodes { lindex $node 0 }]]
    set ys [lsort -integer [lmap node $nodes { lindex $node 1 }]]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::tree_micron}]
    set fits [expr {[llength $nodes] <= $most}]
    if {[llength $limits]} {
        lassign $limits budget reach
        set load [expr {0.7 * [llength $nodes] + 0.17 * 1.5 * $span}]
        set fits [expr {$fits && $load <= $budget && $span <= $reach}]
    }
    if {$fits || [llength $nodes] == 1} {
        return [list $nodes]
    }
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $nodes]
    set half [expr {[llength $sorted] / 2}]
    concat [groups_of [lrange $sorted 0 $half-1] $most $limits] [groups_of [lrange $sorted $half end] $most $limits]
}

proc tree_buffer {name x y} {
    set master [[ord::get_db] findMaster [lindex $::tree_sizes 0]]
    set inst [odb::dbInst_create $::tree_block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::tree_buffers $inst
    return $inst
}

proc tree_net {inst} {
    set net [odb::dbNet_create $::tree_block "[$inst getName]_net"]
    [$inst findITerm Y] connect $net
    lappend ::tree_nets $net
    return $net
}

# Joins a buffer's output to a load pin, with repeaters every 70 um on the straight line between them.
proc drive_from {buffer load} {
    lassign [center_of [$buffer findITerm A]] x0 y0
    lassign [center_of $load] x1 y1
    set steps [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $::tree_reach))}]
    set from $buffer
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
        set repeater [tree_buffer "[$buffer getName]_repeat[incr ::tree_repeaters]" $x $y]
        [$repeater findITerm A] connect [[$from findITerm Y] getNet]
        tree_net $repeater
        set from $repeater
    }
    $load connect [[$from findITerm Y] getNet]
}

proc input_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc static_tree {port} {
    set ::tree_buffers {}
    set ::tree_nets {}
    set ::tree_repeaters 0
    set net [[$::tree_block findBTerm $port] getNet]
    set loads [input_loads $net]
    # Start below a buffer that alone loads the port.
    while {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [input_loads $net]
    }
    set nodes [lmap iterm $loads { list {*}[center_of $iterm] $iterm }]
    set level 0
    set most 48
    set limits {60 70}
    while {1} {
        set parents {}
        set count 0
        foreach group [groups_of $nodes $most $limits] {
            set xs [lmap node $group { lindex $node 0 }]
            set ys [lmap node $group { lindex $node 1 }]
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            set buffer [tree_buffer "${port}_tree_${level}_$count" $x $y]
            tree_net $buffer
            foreach node $group {
                set load [lindex $node 2]
                $load disconnect
                drive_from $buffer $load
            }
            lappend parents [list $x $y [$buffer findITerm A]]
            incr count
        }
        set nodes $parents
        if {[llength $nodes] == 1} break
        incr level
        if {$level < 3} {
            set most 8
            set limits {80 120}
        } else {
            set most 4
            set limits {}
        }
    }
    [lindex $nodes 0 2] connect $net

    # sizing on estimated wires
    estimate_parasitics -placement
    for {set round 0} {$round < 8} {incr round} {
        set resized 0
        foreach inst $::tree_buffers {
            set slowest 0.0
            foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] {
                set slowest [expr {max($slowest, [get_property $pin slew_max])}]
            }
            set size [lsearch $::tree_sizes [[$inst getMaster] getName]]
            if {$slowest > $::tree_target && $size < [llength $::tree_sizes] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $::tree_sizes $size+1]]
                incr resized
            }
        }
        estimate_parasitics -placement
        if {!$resized} break
    }

    set slowest 0.0
    foreach inst $::tree_buffers {
        $inst setDoNotTouch 1
        foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] {
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        }
    }
    foreach net $::tree_nets {
        $net setDoNotTouch 1
    }
    puts [format "Static tree: %s has %d buffers in %d levels, %d sizing rounds, slowest pin %.1f ps estimated" \
        $port [llength $::tree_buffers] [expr {$level + 1}] $round $slowest]
}

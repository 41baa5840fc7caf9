# After the tree: macro clocks, the constraints with the tree built, timing repair at SS and FF

global block micron macro_clocks
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(BLOCK_FLOW)/clock_figures.tcl
source $::env(BLOCK_FLOW)/scan_reorder.tcl

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The register that launches into a macro pin, by the timer's fan-in.
proc launch_register {pin} {
    foreach start [get_fanin -to [sta_pin $pin] -startpoints_only -flat] {
        set inst [$::block findInst [file dirname [get_full_name $start]]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
            return $inst
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    get_pins [regsub -all {([][*?\\])} $name {\\\1}]
}

# Earliest clock arrival, at FF, at the clock pins of the registers that launch into a macro.
proc launch_arrival {macro} {
    set earliest 1e9
    foreach name {ce_in we_in addr_in[0] wd_in[0] wd_in[255] wd_in[127]} {
        set pin [$macro findITerm $name]
        if {$pin eq "NULL"} continue
        set register [launch_register $pin]
        if {$register eq "NULL"} continue
        set arrival [get_property [sta_pin [$register findITerm CLK]] arrival_min_rise]
        set earliest [expr {min($earliest, $arrival)}]
    }
    return $earliest
}

# The deepest net on a register's clock path, through buffers, inverters and clock gates, whose arrival is
# no later than the given time, with an even count of inverters below the gates passed.
proc clock_net_before {inst latest} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    while 1 {
        set from [driver_of $net]
        if {$from eq "NULL"} break
        if {$inversions % 2 == 0 && [get_property [sta_pin $from] arrival_min_rise] <= $latest} break
        set cell [$from getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set input [$cell findITerm A]
            if {[string match *INV* $master]} {
                incr inversions
            }
        } else {
            break
        }
        set net [$input getNet]
    }
    return $net
}

# Each macro's clock gate is placed at the macro's clock pin and drives it through a buffer. The gates of
# the macros that share a source hang on a group buffer at the middle of their pins, fed by a feeder at the
# driver of the deepest clock net that arrives at least 105 ps at FF before the earliest launch register of
# the macro, found on the path to its chip-enable register. Feeder, group buffer, gate and pin buffer take
# about 65 ps, so the macro is clocked about 40 ps ahead of every register that launches into it, which
# gives its 50 ps input hold without a hold buffer on each of thousands of pins. Feeder and group buffer keep
# the long wire to the macros off the tree's own nets.
set lead 105.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set feeds {}
dict for {name clocking} $macro_clocks {
    lassign $clocking gate original
    set macro [$block findInst $name]
    set register [launch_register [$macro findITerm ce_in]]
    set earliest [launch_arrival $macro]
    if {$register eq "NULL"} {
        set source [$block findNet $original]
    } else {
        set source [clock_net_before $register [expr {$earliest - $lead}]]
    }
    puts [format "Macro clocks: %s from %s, launch registers from %.1f ps at FF" $name [$source getName] $earliest]
    # One group buffer serves the macros of one source in one bank, or in one unit outside the window. A
    # group over two banks of the window (six macros in run 9) left 75 ps of slew at the far macro buffers.
    if {![regexp {^(.*_bank[0-9]+)_strip} $name -> place]} {
        set place [lindex [split $name /] 0]
    }
    dict lappend feeds [list [$source getName] $place] $macro
}

proc new_clock_buffer {master name x y input} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    # A net may not share its buffer's name, or a netlist reader takes the two for one object.
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

set index 0
set feeder 0
set relays 0
set relay_um 60.0
set segment_um 90.0
dict for {key macros} $feeds {
    set net [$block findNet [lindex $key 0]]
    set from [driver_of $net]
    if {$from eq "NULL"} {
        set port [lindex [$net getBTerms] 0]
        set box [[lindex [$port getBPins] 0] getBBox]
    } else {
        set box [[$from getInst] getBBox]
    }
    set feed_x [expr {double([$box xMin]) / $micron}]
    set feed_y [expr {double([$box yMax]) / $micron}]
    # Feeder and relay are BUFx24. With BUFx16f, run 19's 108 um from the writeback's feeder to its relay
    # reached 50.4 ps at SS.
    set feed [new_clock_buffer BUFx24_ASAP7_75t_L macro_feed_$feeder $feed_x $feed_y $net]
    set xs 0.0
    set ys 0.0
    foreach macro $macros {
        set box [$macro getBBox]
        set xs [expr {$xs + ([$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin])}]
        set ys [expr {$ys + [$box yMax]}]
    }
    set group_x [expr {$xs / [llength $macros] / $micron}]
    set group_y [expr {$ys / [llength $macros] / $micron}]

    # A long way from feeder to group takes relays, evenly spaced, so that no stretch is longer than about
    # 90 um. The 107 um wire to macro_group_1 of run 12 reached 63.5 ps of slew at SS once routed, and run
    # 25's single relay on a 302 um way to the writeback's depth macros left 150 um stretches at 73 ps.
    set way [expr {abs($group_x - $feed_x) + abs($group_y - $feed_y)}]
    if {$way > $relay_um} {
        set stretches [expr {max(2, int(ceil($way / $segment_um)))}]
        for {set stretch 1} {$stretch < $stretches} {incr stretch} {
            set share [expr {double($stretch) / $stretches}]
            set feed [new_clock_buffer BUFx24_ASAP7_75t_L macro_relay_${feeder}_$stretch \
                [expr {$feed_x + ($group_x - $feed_x) * $share}] [expr {$feed_y + ($group_y - $feed_y) * $share}] $feed]
            incr relays
        }
    }
    set group [new_clock_buffer BUFx16f_ASAP7_75t_L macro_group_$feeder $group_x $group_y $feed]
    incr feeder
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getOrient] eq "MY"} {
            set x [expr {double([$box xMax]) / $micron + 1.5}]
        } else {
            set x [expr {double([$box xMin]) / $micron - 3.0}]
        }
        set y [expr {double([$box yMax]) / $micron - 1.5}]
        # The gate stands at the pin and drives the macro through a buffer of its own. It is sized up from the
        # RTL's x1, because the legalizer can set it 10 um or more from that buffer in the crowded channel.
        set gate [$block findInst [lindex [dict get $macro_clocks [$macro getName]] 0]]
        $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
        $gate setLocation [expr {round($x * $micron)}] [expr {round(($y - 1.0) * $micron)}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $group
        set pin [$macro findITerm clk]
        set gated [$pin getNet]
        $pin disconnect
        $pin connect [new_clock_buffer BUFx12f_ASAP7_75t_L macro_clock_$index $x $y $gated]
        $gate setDoNotTouch 1
        incr index
    }
}
puts "Macro clocks: $index macros on $feeder feeders, $relays relays"

global_connect
set_dont_touch [get_cells {macro_clock_* macro_group_* macro_relay_* macro_feed_*}]

# The spare flops were left free for the tree builder and the chain order (flow/spare_cells.tcl). From here
# on no repair may resize them.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "Spare cells: $spare_flops spare flops kept from repair"

# Port budgets now follow the tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_figures "after the tree"

set hold_cells [count_hold_cells]
source $::env(BLOCK_FLOW)/hold_repair.tcl
repair_setup_then_hold
detailed_placement
check_placement
estimate_parasitics -placement
puts "Hold cells: [expr {[count_hold_cells] - $hold_cells}] added by repair"
clock_figures "after repair"

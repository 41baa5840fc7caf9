# Metal-only ECO, first session: the change's connections on the base's routed database
#
# The change (ECO_CHANGE) names its gates by the kind of spare cell that serves and by a place to take it
# from. Each gate takes the nearest free spare of that kind, whose inputs leave their tie net. No cell is
# added, removed, moved or resized. Every net whose pins changed loses its wire, and its name goes to
# ECO_TOUCHED for the routing session (flow/metal_eco_route.tcl).

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set signals {}
set flops {}
set touched {}
set used {}
set report {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc signal_net {signal} {
    if {![dict exists $::signals $signal]} {
        error "metal_eco.tcl: no signal $signal"
    }
    dict get $::signals $signal
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco.tcl: no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]
}

# A place: {x y} in um, or an instance, or a signal (the place of its driver)
proc place_of {where} {
    if {[llength $where] == 2 && [string is double [lindex $where 0]]} {
        return $where
    }
    if {[dict exists $::signals $where]} {
        set net [dict get $::signals $where]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [centre [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] \
                [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]]
        }
    }
    centre [inst_named $where]
}

# existing signals
proc existing_net {signal name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco.tcl: no net $name"
    }
    dict set ::signals $signal $net
}

proc register_output {signal name} {
    set net [[[inst_named $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "metal_eco.tcl: $name has no QN net"
    }
    dict set ::signals $signal $net
}

proc input_port {signal name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "metal_eco.tcl: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
        touch $net
    }
    dict set ::signals $signal $net
}

# The nearest free spare whose name matches the pattern
proc take_spare {pattern where} {
    lassign [place_of $where] x y
    set best NULL
    set distance 1e9
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [dict exists $::used $name]} continue
        lassign [centre $inst] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    if {$best eq "NULL"} {
        error "metal_eco.tcl: no free spare matches $pattern"
    }
    dict set ::used [$best getName] 1
    return [list $best $distance]
}

# The cluster's own tie net of a value, made for TIEHI on first use
proc tie_net {inst value} {
    regexp {^(spare_[a-z]+[0-9]*)_} [$inst getName] -> cluster
    if {$value == 0} {
        set net [$::block findNet ${cluster}_lo]
    } else {
        set net [$::block findNet ${cluster}_hi]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block ${cluster}_hi]
            set tie [inst_named ${cluster}_tiehi]
            $tie setDoNotTouch 0
            [$tie findITerm H] connect $net
            $tie setDoNotTouch 1
            touch $net
        }
    }
    if {$net eq "NULL"} {
        error "metal_eco.tcl: no tie net for [$inst getName]"
    }
    return $net
}

proc connect_pin {inst pin signal} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco.tcl: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$signal in {0 1}} {
        set net [tie_net $inst $signal]
    } else {
        set net [signal_net $signal]
    }
    if {$old eq $net} return

    # Tie nets and the scan enable tree are dont_touch, which also bars new pins on them.
    if {$old ne "NULL"} {
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
        touch $old
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    touch $net
}

# A spare gate: gate SIGNAL PATTERN WHERE {PIN SIGNAL ...}. Inputs left out stay tied low.
proc gate {signal pattern where inputs} {
    lassign [take_spare $pattern $where] inst distance
    $inst setDoNotTouch 0
    foreach {pin input} $inputs {
        connect_pin $inst $pin $input
    }
    set net [odb::dbNet_create $::block eco_$signal]
    [$inst findITerm Y] connect $net
    touch $net
    $inst setDoNotTouch 1
    dict set ::signals $signal $net
    lappend ::report [list $signal [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] $distance]
}

# A spare flop, whose output is its QN net, which also feeds the scan chain. Its D is given later
# (flop_data), since it may depend on the flop's own output.
proc flop {signal pattern where} {
    lassign [take_spare $pattern $where] inst distance
    set net [[$inst findITerm QN] getNet]
    touch $net
    dict set ::signals $signal $net
    dict set ::flops $signal $inst
    lappend ::report [list $signal [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] $distance]
}

proc flop_data {signal data} {
    set inst [dict get $::flops $signal]
    $inst setDoNotTouch 0
    connect_pin $inst D $data
    $inst setDoNotTouch 1
}

# The net at a pin of a base cell
proc pin_net {signal name pin} {
    set net [[[inst_named $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal_eco.tcl: $name/$pin has no net"
    }
    dict set ::signals $signal $net
}

# A pin of a base cell that takes a new signal
proc rewire {name pin signal} {
    set inst [inst_named $name]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    connect_pin $inst $pin $signal
    $inst setDoNotTouch $keep
    lappend ::report [list $signal $name/$pin [[$inst getMaster] getName] {*}[centre $inst] 0.0]
}

source $::env(ECO_CHANGE)

# The touched nets lose their wires.
set out [open $::env(ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net isSpecial]} {
        error "metal_eco.tcl: touched net $name is special"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $out $name
}
close $out

foreach line $report {
    lassign $line signal where master x y distance
    puts [format "ECO gate %-28s %-32s %-22s at (%6.1f, %6.1f), %5.1f um from its place" $signal $where $master $x $y $distance]
}
puts "ECO edit: [dict size $used] spares used, [dict size $touched] nets touched"
write_db $::env(ECO_PATCHED_DB)
write_def $::env(ECO_PATCHED_DEF)

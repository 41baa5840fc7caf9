# Spare cells, placed after the first global placement and before scan stitching
#
# A fix found after the base layers are made goes in by metal and vias alone, so the base carries spare
# cells. They stand in clusters where the logic is, found from the placement:
#
# - Logic clusters. The core is cut into bins of 24 um; a bin that holds at least 30 logic cells gets a
#   cluster at the centre of those cells. Then, while any logic cell lies more than 24 um (Manhattan) from
#   every cluster, the farthest such cell gets a cluster of its own. Each logic cluster holds the design's
#   scan flop, a NAND2, a NOR2, two inverters, an AND-OR (AO21), an OR-AND (OA21), an XOR2, a BUFx2 and a
#   BUFx4 (which reaches the neighbouring clusters, 24 to 48 um away), and its own TIEHI and TIELO.
# - Port band clusters, every 20 um along the west and east port bands, inside the bands. A new port path
#   needs a register near the mean clock arrival and hold delay at FF, and metal adds neither, so each holds
#   two scan flops and four BUFx2 for hold, a NAND2, a NOR2, two inverters, an AO21, an OA21 and its ties.
# - A BUFx2 at each reserved quad input (quad_data[303:292]), where every other input has its input buffer,
#   with one TIELO for them.
#
# Every spare input is tied low through its cluster's TIELO, and every output is left open. The spare gates
# and their tie nets are kept from every repair and resize (dont_touch). The spare flops are left free until
# the tree is built (flow/clock_repair.tcl keeps them from then on): their clock pins join the ungated root
# net, so the tree builder puts them on ungated leaves, and scan stitching puts them in the chains. Their D
# pins are tied low, and their scan enables join scan_en.

global block micron spare_clock spare_scan_en spare_created spare_ties
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set spare_bin 24.0
set spare_bin_cells 30
set spare_reach 24.0
set spare_band_pitch 20.0
set spare_band 10.0

set spare_logic {
    flop SDFHx1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv0 INVx1_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R ao21 AO21x1_ASAP7_75t_R oa21 OA21x2_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
    buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R
}
set spare_port {
    flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R hold0 BUFx2_ASAP7_75t_R hold1 BUFx2_ASAP7_75t_R
    hold2 BUFx2_ASAP7_75t_R hold3 BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R ao21 AO21x1_ASAP7_75t_R oa21 OA21x2_ASAP7_75t_R
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare_cells.tcl: no master $name"
    }
    return $master
}

# Logic cells: placed standard cells that are not taps, fill or macros
proc spare_logic_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set box [$inst getBBox]
        lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $cells
}

set spare_created 0
set spare_ties 0

# Places a cell near x y (um), in a row that the detailed placement legalizes.
proc spare_cell {name master x y} {
    set inst [odb::dbInst_create $::block [spare_master $master] $name]
    if {$inst eq "NULL"} {
        error "spare_cells.tcl: cannot create $name"
    }
    $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $inst setPlacementStatus PLACED
    incr ::spare_created
    return $inst
}

# A cluster of cells {kind master ...} in a row from x y. Returns its instances by kind.
proc spare_cluster {prefix cells x y group} {
    set lo [spare_cell ${prefix}_tielo TIELOx1_ASAP7_75t_L $x $y]
    set low [odb::dbNet_create $::block ${prefix}_lo]
    [$lo findITerm L] connect $low
    set hi [spare_cell ${prefix}_tiehi TIEHIx1_ASAP7_75t_L [expr {$x + 0.3}] $y]
    incr ::spare_ties 2
    set found [dict create tielo $lo tiehi $hi]
    set offset 0.6
    foreach {kind master} $cells {
        set inst [spare_cell ${prefix}_$kind $master [expr {$x + $offset}] $y]
        set offset [expr {$offset + double([[$inst getMaster] getWidth]) / $::micron}]
        dict set found $kind $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            switch -- $pin {
                CLK { $iterm connect $::spare_clock }
                SE { $iterm connect $::spare_scan_en }
                SI { }
                default { $iterm connect $low }
            }
        }
        if {![string match SDFH* $master]} {
            $inst setDoNotTouch 1
        }
    }
    foreach inst [list $lo $hi] {
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    if {$group ne "NULL"} {
        dict for {kind inst} $found {
            $group addInst $inst
        }
    }
    return $found
}

set spare_clock [[$block findBTerm gpu_clk] getNet]
set spare_scan_en [[$block findBTerm scan_en] getNet]
if {$spare_clock eq "NULL" || $spare_scan_en eq "NULL"} {
    error "spare_cells.tcl: gpu_clk or scan_en has no net"
}

# logic clusters
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $micron}]
set y0 [expr {double([$core yMin]) / $micron}]
set x1 [expr {double([$core xMax]) / $micron}]
set y1 [expr {double([$core yMax]) / $micron}]
set cells [spare_logic_cells]
set bins {}
foreach {x y} $cells {
    set key [expr {int((double($x) / $micron - $x0) / $spare_bin)}],[expr {int((double($y) / $micron - $y0) / $spare_bin)}]
    dict lappend bins $key $x $y
}
set centres {}
foreach key [lsort [dict keys $bins]] {
    set points [dict get $bins $key]
    if {[llength $points] / 2 < $spare_bin_cells} continue
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [expr {[llength $points] / 2}]
    lappend centres [expr {$sx / $n / $micron}] [expr {$sy / $n / $micron}]
}
set binned [expr {[llength $centres] / 2}]

# Distance of each cell to its nearest cluster, then clusters at the farthest cells
set nearest {}
foreach {x y} $cells {
    lappend nearest 1e9
}
proc spare_update {nearest cells cx cy} {
    set updated {}
    foreach {x y} $cells d $nearest {
        set e [expr {abs(double($x) / $::micron - $cx) + abs(double($y) / $::micron - $cy)}]
        lappend updated [expr {min($d, $e)}]
    }
    return $updated
}
foreach {cx cy} $centres {
    set nearest [spare_update $nearest $cells $cx $cy]
}
while 1 {
    set far -1
    set index -1
    set i 0
    foreach d $nearest {
        if {$d > $far} {
            set far $d
            set index $i
        }
        incr i
    }
    if {$far <= $spare_reach} break
    set cx [expr {double([lindex $cells [expr {2 * $index}]]) / $micron}]
    set cy [expr {double([lindex $cells [expr {2 * $index + 1}]]) / $micron}]
    lappend centres $cx $cy
    set nearest [spare_update $nearest $cells $cx $cy]
}
set farthest 0.0
foreach d $nearest {
    set farthest [expr {max($farthest, $d)}]
}

set cluster 0
foreach {cx cy} $centres {
    # keep the row inside the core
    set cx [expr {min(max($cx - 2.5, $x0 + 0.5), $x1 - 6.0)}]
    set cy [expr {min(max($cy, $y0 + 0.5), $y1 - 1.0)}]
    spare_cluster spare_l$cluster $spare_logic $cx $cy NULL
    incr cluster
}
puts "Spare cells: $cluster logic clusters ($binned from bins of $spare_bin um, [expr {$cluster - $binned}] added\
    for reach), farthest logic cell [format %.1f $farthest] um from a cluster"

# port band clusters, inside the port registers' regions
set bands 0
foreach {side group_name} {w west_ports e east_ports} {
    set group [$block findGroup $group_name]
    if {$group eq "NULL"} {
        error "spare_cells.tcl: no group $group_name"
    }
    set x [expr {$side eq "w" ? $x0 + 1.0 : $x1 - $spare_band + 1.0}]
    set index 0
    for {set y [expr {$y0 + $spare_band_pitch / 2}]} {$y < $y1} {set y [expr {$y + $spare_band_pitch}]} {
        spare_cluster spare_$side$index $spare_port $x $y $group
        incr index
        incr bands
    }
}
puts "Spare cells: $bands port band clusters"

# reserved quad inputs
set lo [spare_cell spare_pin_tielo TIELOx1_ASAP7_75t_L [expr {$x0 + 3.0}] 120.0]
[$lo findITerm L] connect [set pin_low [odb::dbNet_create $block spare_pin_lo]]
$lo setDoNotTouch 1
incr spare_ties
set west [$block findGroup west_ports]
$west addInst $lo
for {set bit 292} {$bit <= 303} {incr bit} {
    set port [$block findBTerm "quad_data\[$bit\]"]
    set box [$port getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
    set inst [spare_cell spare_pin$bit BUFx2_ASAP7_75t_R [expr {$x0 + 0.5}] $y]
    [$inst findITerm A] connect $pin_low
    $inst setDoNotTouch 1
    $west addInst $inst
}
$pin_low setDoNotTouch 1
puts "Spare cells: $spare_created cells, $spare_ties tie cells among them"
global_connect

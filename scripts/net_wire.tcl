# Wire length by layer and via count by cut layer of the nets in NET_LIST, on the database NET_DB

read_db $::env(NET_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set lengths {}
set vias {}
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
set count 0
foreach name [split [string trim [read [open $::env(NET_LIST)]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    incr count
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set via_name [expr {$via eq "NULL" ? [[[$shape getVia] getTechVia] getName] : [$via getName]}]
            dict incr vias $via_name
        } else {
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$shape getDX], [$shape getDY]) / $micron}]
            dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
        }
    }
}
puts "NET WIRE $count nets with wire"
foreach layer [lsort [dict keys $lengths]] {
    puts [format "NET WIRE %s %.1f um" $layer [dict get $lengths $layer]]
}
foreach via [lsort [dict keys $vias]] {
    puts "NET VIA $via [dict get $vias $via]"
}

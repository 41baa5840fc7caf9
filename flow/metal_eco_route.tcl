# Metal-only ECO, second session: routes the touched nets alone
#
# The router also moves neighbouring wires and clock trunks to make room, whatever their wire type. Every
# net that the change did not touch is therefore made special here, with its wiring as special wires,
# which no step moves. Only the touched nets, which have no wire, are routed. This session's DEF is used
# only for the touched nets' wiring, which scripts/def_splice.py puts into the first session's DEF.

read_db $::env(ECO_PATCHED_DB)
set block [ord::get_db_block]
set touched {}
set in [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $in]] "\n"] {
    dict set touched $name 1
}
close $in

# held nets
set held 0
set shapes 0
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# touched nets, on the layers and capacities of the base's routing (flow/layers.tcl)
set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -verbose
set drc_report [file rootname $::env(ECO_ROUTED_DEF)]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
puts "ECO route: $markers router violations left ($drc_report)"
if {$markers} {
    error "metal_eco_route.tcl: the router left $markers violations on the touched nets"
}
set faults [check_wiring]
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco_route.tcl: touched net $name is gone"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "ECO route: $name has no wire"
    }
}
puts "ECO route: $unrouted touched nets without wire, $faults wiring faults"
if {$unrouted || $faults} {
    error "metal_eco_route.tcl: the touched nets did not route"
}
write_def $::env(ECO_ROUTED_DEF)

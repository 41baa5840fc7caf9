# Clock arrival at every register of gpu_clk at SS in functional mode: mean, spread and the spare flops'

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set ::env(CHECK_CORNER) SS
set ::env(CHECK_MODE) func
open_session [dict create func constraints/tru_func.sdc]
set arrivals {}
set spares {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    lappend arrivals $arrival
    if {[string match spare_* [get_property $cell full_name]]} {
        lappend spares $arrival
    }
}
if {![llength $arrivals]} {
    puts "FAIL: no register clock pins"
    exit 2
}
proc stats {values} {
    set n [llength $values]
    set sum 0.0
    foreach v $values { set sum [expr {$sum + $v}] }
    set mean [expr {$sum / $n}]
    set var 0.0
    foreach v $values { set var [expr {$var + ($v - $mean) ** 2}] }
    set sorted [lsort -real $values]
    format "%d registers, mean %.1f ps, standard deviation %.1f ps, from %.1f to %.1f ps" $n $mean \
        [expr {sqrt($var / $n)}] [lindex $sorted 0] [lindex $sorted end]
}
puts "CLOCK ARRIVAL all: [stats $arrivals]"
puts "CLOCK ARRIVAL spare flops: [stats $spares]"

# Cell list of the final layout for the spare-cell report: name, master, centre and area, one line each

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SPARE_CELLS) w]
puts $out "name,master,x_um,y_um,area_um2,x0_um,y0_um,x1_um,y1_um"
set die [$block getDieArea]
puts $out [format "die,die,0,0,0,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $out [format "%s,macro,0,0,0,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / $micron}] \
            [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    puts $out [format "%s,%s,%.3f,%.3f,%.4f,0,0,0,0" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}] \
        [expr {[$box getDX] * [$box getDY] / $micron / $micron}]]
}
close $out
puts "SPARE dump written"

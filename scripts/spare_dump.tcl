# Cell list of the final layout for the spare-cell report: name, master, centre and area, one line each

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SPARE_CELLS) w]
puts $out "name,master,x_um,y_um,area_um2"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    puts $out [format "%s,%s,%.3f,%.3f,%.4f" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}] \
        [expr {[$box getDX] * [$box getDY] / $micron / $micron}]]
}
close $out
puts "SPARE dump written"

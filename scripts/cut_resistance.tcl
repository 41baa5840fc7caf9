# Via resistance for extraction
# The extraction rules leave the cuts without resistance, and sign-off extracts with the kit's via
# resistances, those of the platform's RC settings (in kohm there). V9, which that file leaves out, takes
# V8's value as in sign-off's extraction. Without them our aged timing check read the clock tree about 5 ps
# early at FF on run 16, and hold 2.9 ps better than sign-off.
proc set_cut_resistance {platform_dir} {
    set path $platform_dir/setRC.tcl
    if {![file readable $path]} {
        error "cannot read the platform's RC settings ($path)"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set values {}
    foreach {-> layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $text] {
        dict set values $layer [expr {$kohms * 1000.0}]
    }
    if {![dict exists $values V8]} {
        error "the platform's RC settings give V8 no resistance"
    }
    if {![dict exists $values V9]} {
        dict set values V9 [dict get $values V8]
    }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $values {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "the technology has no cut layer $layer"
        }
        $cut setResistance $ohms
    }
    return $values
}

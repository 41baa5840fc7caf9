# Parasitics for a layout session's timing, as sign-off extracts them
# The layout tool's own extraction leaves out the kit's via resistances, which sign-off counts, and read the
# clock tree about 5 ps early at FF on run 16, so hold read 2.6 ps better than at sign-off. The layout is
# therefore written as a DEF and extracted by the open layout tool as sign-off extracts it
# (scripts/extract.tcl). The timer reads the SPEF once for each corner.
proc read_open_extraction {spef log} {
    set def [file rootname $spef]_extract.def
    write_def $def
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_SPEF=$spef \
            $::env(OPEN_LAYOUT_TOOL) -no_splash -exit $::env(BLOCK_ROOT)/scripts/extract.tcl >& $log} message]} {
        error "extraction failed ($message), see $log"
    }
    file delete $def
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }

    # Every driver with a load must be annotated, or the SPEF does not belong to this layout.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set loaded 0
    set listing 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set listing 0
        } elseif {$listing && $line ne ""} {
            set pin [get_pins -quiet $line]
            if {$pin eq ""} {
                set pin [get_ports -quiet $line]
            }
            if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] +
                    [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
                incr loaded
            }
        }
    }
    if {![info exists partial]} {
        error "no parasitic annotation report to read"
    }
    if {$loaded || $partial} {
        error "the extracted SPEF leaves $loaded loaded drivers unannotated and $partial partly"
    }
    puts "Parasitics from the open layout tool on every loaded driver"
}

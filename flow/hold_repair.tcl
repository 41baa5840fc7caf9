# Setup repair, then hold repair with the delay cells

# The platform's *xp* pattern bars the HB delay cells. We free them, in LVT and RVT, for the hold pass
# alone and bar them again afterwards, so that setup repair never sizes a buffer into one of them.
set ::hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# options of the hold pass, set by the stage
set ::hold_repair_options {}

# Setup repair runs without its buffering pass, which rebuilt the buffer trees of nets on paths that met
# too. On run 18's placement it inserted 18,720 buffers after the tree and ended at -26.2 ps, while without
# it 8,885 went in, where nets had to be split, and it ended at -11.2 ps.
proc repair_setup_then_hold {} {
    stock_repair_timing -setup -skip_buffering
    unset_dont_use [get_lib_cells $::hold_delay_cells]
    stock_repair_timing -hold {*}$::hold_repair_options
    set_dont_use [get_lib_cells $::hold_delay_cells]
}

# The stage scripts call repair_timing_helper for both repairs in one pass. It is renamed once per process
# and takes the split repair in its place.
if {[info procs stock_repair_timing] eq ""} {
    rename repair_timing_helper stock_repair_timing
    proc repair_timing_helper {args} {
        repair_setup_then_hold
    }
}

# Setup repair, then hold repair with the delay cells

# The platform's *xp* pattern bars the HB delay cells. We free them, in LVT and RVT, for the hold pass
# alone and bar them again afterwards, so that setup repair never sizes a buffer into one of them.
set ::hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The data inputs' hold is repaired in a pass of its own, with the LVT delay cells as the only delay cells.
# An input's window lies between its setup at SS and its hold at FF, and the RVT delay cells are slow at SS
# for what they give at FF: on trial d1 of runs/congestion.rst two of them on fill_data[511] took 173.0 ps
# at SS for 61.9 ps at FF and left setup at -1.4 ps, which the routed ECO could not mend. In this pass the
# repair took plain RVT buffers rather than the LVT delay cells: on trial g1 four BUFx4 on the same input
# took 173.7 ps at SS for 64.3 ps at FF, and setup held. The data inputs then took about 2,700 more hold
# cells than with the delay cells.
set ::hold_port_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The data inputs: every input port but the clocks, the resets, whose hold is false already, and the test
# controls.
proc hold_port_inputs {} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {gpu_rst_n reg_rst_n scan_en test_mode}} {
            lappend ports $port
        }
    }
    return $ports
}

# Hold repair in two passes: the paths between registers with every delay cell while the data inputs' hold
# is set aside, then the data inputs' paths with the LVT delay cells. Only the exception that the first pass
# adds is taken off again.
proc repair_hold_in_two_passes {repair args} {
    set inputs [hold_port_inputs]
    set_false_path -hold -from $inputs
    unset_dont_use [get_lib_cells $::hold_delay_cells]
    {*}$repair -hold {*}$args
    set_dont_use [get_lib_cells $::hold_delay_cells]
    unset_path_exceptions -hold -from $inputs
    unset_dont_use [get_lib_cells $::hold_port_delay_cells]
    {*}$repair -hold {*}$args
    set_dont_use [get_lib_cells $::hold_port_delay_cells]
}

# options of the hold pass, set by the stage
set ::hold_repair_options {}

# Setup repair runs without its buffering pass, which rebuilt the buffer trees of nets on paths that met
# too. On run 18's placement it inserted 18,720 buffers after the tree and ended at -26.2 ps, while without
# it 8,885 went in, where nets had to be split, and it ended at -11.2 ps.
proc repair_setup_then_hold {} {
    stock_repair_timing -setup -skip_buffering
    repair_hold_in_two_passes stock_repair_timing {*}$::hold_repair_options
}

# The stage scripts call repair_timing_helper for both repairs in one pass. It is renamed once per process
# and takes the split repair in its place.
if {[info procs stock_repair_timing] eq ""} {
    rename repair_timing_helper stock_repair_timing
    proc repair_timing_helper {args} {
        repair_setup_then_hold
    }
}

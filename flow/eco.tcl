# Timing ECO on the routed design, before fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Inputs of a gate that carry one signal are timed one by one, as sign-off's timer does.
{*}$::env(SEPARATE_INPUTS_COMMAND)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BLOCK_FLOW)/layers.tcl
source $::env(BLOCK_FLOW)/hold_repair.tcl
source $::env(BLOCK_FLOW)/open_extract.tcl
remove_fillers
set block [ord::get_db_block]

# Pins of a net with their cells' places and masters, to find the nets that the repair touched
proc pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend places [$bterm getName]
    }
    return [lsort $places]
}

# Timing reads the extraction only through SPEF, once for each corner, from the open layout tool.
proc extract_for_timing {} {
    read_open_extraction $::env(RESULTS_DIR)/5_eco.spef $::env(LOG_DIR)/5_4_eco_extract.log
}

proc report_slack {when} {
    foreach {kind corner side} {setup slow -max hold fast -min} {
        puts [format "ECO %s: %s slack at %s %.1f ps" $when $kind $corner [worst_slack $side -corner $corner]]
    }
}

# Data pins over the 100 ps limit, with test_mode freed: the timer gives a net under case analysis no slew.
proc report_slew {when} {
    unset_case_analysis [get_ports test_mode]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits -digits 1
    set text [sta::redirect_string_end]
    set_case_analysis 0 [get_ports test_mode]
    set count 0
    set worst 100.0
    set worst_pin none
    foreach {-> pin slew} [regexp -all -inline -line {^(\S+)\s+100\.0\s+(\S+)\s+\S+ \(VIOLATED\)} $text] {
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    puts [format "ECO %s: %d data pins over the slew limit, worst %.1f ps at %s" $when $count $worst $worst_pin]
    return $count
}

# Shorts that the router left
# Extraction refuses a layout with shorts. The router could not close one in a crowded spot, and routing
# only the two nets again moved the short to a neighbour, so every net with a pin within 3 um of a short
# loses its wires and is routed again, up to three times, before the ECO starts.
proc shorts_of {file} {
    set boxes {}
    set kind ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        regexp {^violation type: (\S+)} $line -> kind
        if {$kind eq "Short" && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    return $boxes
}

set micron [$block getDbUnitsPerMicron]
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    set boxes [shorts_of $drc]
    if {![llength $boxes]} break
    set nets {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        foreach box $boxes {
            lassign [lmap value $box { expr {round($value * $micron)} }] x0 y0 x1 y1
            set reach [expr {3 * $micron}]
            if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach || [$cell yMax] < $y0 - $reach ||
                [$cell yMin] > $y1 + $reach} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [llength $boxes] router shorts, [dict size $nets] nets near them routed again (round $round)"
    set drc $::env(REPORTS_DIR)/5_eco_shorts_drc.rpt
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
}

# Clock tree slew on extracted wires (ECO_CLOCK_SLEW=0 leaves it out, as in run 14)
# The specification limits the slew at every clock tree pin to 50 ps at SS. The tree builder sizes its
# buffers on estimated M5 wires, and the extracted upper nets on M6 and M7 with their wider rule carry more
# load, so some tree nets end over the limit (run 14: 29 pins, worst 65.0 ps). The driver of each tree net
# with a pin over the aim is made one size stronger, the same function and Vt, and the tree timed again,
# until no pin is over the aim or the driver is the strongest. This session and our clock tree check now
# read the same extraction, so the aim leaves 3 ps for the change on nets routed again.
set ::clock_slew_repair [expr {![info exists ::env(ECO_CLOCK_SLEW)] || $::env(ECO_CLOCK_SLEW)}]
set ::clock_slew_aim 47.0
# Hold repair keeps 10 ps of setup on the paths that it delays. On run 17 it delayed the path from
# scan_in[5] at 5 ps of setup, and routing the new cells took 8.8 ps of that (-3.5 ps at sign-off).
set ::hold_setup_margin {-setup_margin 10}
set ::clock_ladders {
    {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {BUFx4 BUFx5}
    {BUFx12 BUFx16f}
    {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20}
    {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# The next stronger master of a tree cell, or an empty string
proc stronger_master {name} {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $name -> base flavour]} {
        return ""
    }
    foreach ladder $::clock_ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            set master [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]$flavour]
            if {$master ne "NULL"} {
                return $master
            }
        }
    }
    return ""
}

# Nets of the clock trees that drive other tree cells or registers, from the clock ports through buffers,
# inverters and clock gates
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend queue [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    set seen {}
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc worst_pin_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc behind_clock_gate {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Loads of a net in groups that lie within 30 um of the group's first load
proc load_groups {iterms} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set groups {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] -> x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] gx gy
            if {abs($x - $gx) + abs($y - $gy) <= 30 * $micron} {
                lset groups $index 1 [concat [lindex $groups $index 1] [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list $x $y] [list $iterm]]
        }
    }
    lmap group $groups { lindex $group 1 }
}

# The macro whose outline, with the power grid's 1.08 um halo, holds a point in microns
proc macro_at {x y} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set halo [expr {round(1.08 * $micron)}]
    set px [expr {round($x * $micron)}]
    set py [expr {round($y * $micron)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$px >= [$box xMin] - $halo && $px <= [$box xMax] + $halo && $py >= [$box yMin] - $halo && \
            $py <= [$box yMax] + $halo} {
            return [$inst getName]
        }
    }
    return ""
}

proc repair_clock_slew {round} {
    set nets [clock_tree_nets]
    set resized {}
    for {set step 1} {$step <= 6} {incr step} {
        set over 0
        set worst 0.0
        foreach net $nets {
            set slew [worst_pin_slew $net]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $::clock_slew_aim} continue
            incr over
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$step == 6} {
                set by [expr {$driver eq "" ? "a port" : "[$driver getName] ([[$driver getMaster] getName])"}]
                puts [format "ECO clock slew: %s still at %.1f ps, driven by %s" [$net getName] $slew $by]
            }
            # Clock gates keep the size that the RTL gives them, and the macros' clock feeders stay as placed.
            # A relay of the macro tree over the 50 ps limit only takes the next faster Vt in its place: on
            # run 31 macro_relay_1_1, a BUFx24 of LVT, left macro_group_1's input at 50.4 ps.
            if {$driver ne "" && $slew > 50.0 && [string match macro_relay_* [$driver getName]]} {
                set name [[$driver getMaster] getName]
                if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
                    $driver setDoNotTouch 0
                    $driver swapMaster [[ord::get_db] findMaster $faster]
                    $driver setDoNotTouch 1
                    dict set resized [$driver getName] $faster
                }
            }
            if {$driver eq "" || [$driver isDoNotTouch] || [regexp {^ICG} [[$driver getMaster] getName]]} continue

            # Nor is the first buffer behind a clock gate made stronger, because the gate could not drive
            # it: on the layout with spare cells a BUFx24 there put the gate's own output at 59.9 ps.
            if {[behind_clock_gate $driver]} continue
            set master [stronger_master [[$driver getMaster] getName]]
            if {$master eq ""} continue
            $driver swapMaster $master
            dict set resized [$driver getName] [$master getName]
        }
        puts [format "ECO clock slew: round %d step %d, %d tree nets over %.0f ps, worst %.1f ps" \
            $round $step $over $::clock_slew_aim $worst]
        if {!$over} break
    }
    # A net still over the aim whose loads see 10 ps more slew than its driver's output loses its slew on
    # the wire: a long upper net to a far load (83 um on M7 to two tree inverters on run 14). A buffer
    # halfway to the loads over the aim drives them, on the net's layers and rule. It is SLVT, as the tree's
    # buffers are: an LVT relay on the branch of the writeback's port gate put u_writeback/port_data[43]
    # 39.4 ps after the mean arrival at SS, against the 37.0 ps that the port registers are allowed
    # (trial f1 of runs/congestion.rst, at sign-off).
    set added 0
    foreach net $nets {
        set far {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] && [get_property $pin slew_max] > $::clock_slew_aim} {
                lappend far $iterm
            }
        }
        if {$driver eq "" || ![llength $far]} continue
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || [regexp {^ICG} [[$inst getMaster] getName]]} continue
        set driver_pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
        set driver_slew [get_property $driver_pin slew_max]
        set far_slew 0.0
        foreach iterm $far {
            set far_slew [expr {max($far_slew, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
        }

        # The first buffer behind a clock gate may not grow (above). Where its own slew puts loads over the
        # 50 ps limit, they get a buffer as well: run 24 left the branch of filter lane 0's gate at 51.2 ps.
        set limited [expr {[behind_clock_gate $inst] && $far_slew > 50.0}]
        if {$far_slew - $driver_slew < 10.0 && !$limited} continue

        # Far loads on opposite sides of the driver get a buffer each. One buffer at the middle of all
        # of them stood beside the driver and was added again in every round (spare-cell layout, the
        # writeback's port gate with loads 90 um north and south of it).
        lassign [$driver getAvgXY] -> x0 y0
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        foreach group [load_groups $far] {
            set xs 0.0
            set ys 0.0
            set names {}
            foreach iterm $group {
                lassign [$iterm getAvgXY] -> x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set driver_x [expr {$x0 / $micron}]
            set driver_y [expr {$y0 / $micron}]
            set group_x [expr {$xs / [llength $group] / $micron}]
            set group_y [expr {$ys / [llength $group] / $micron}]
            set x [expr {($driver_x + $group_x) / 2.0}]
            set y [expr {($driver_y + $group_y) / 2.0}]

            # A relay halfway along a wire over a macro was moved by placement to the macro's edge, at times
            # beside the driver, where it cut no wire: on run 29 two relays on the net of
            # clkbuf_leaf_5_gpu_clk, over window bank 3, put the port registers of that branch up to 47.5 ps
            # after the mean, against the 37.0 ps that sign-off allows. Such a net is left alone while it
            # is within the 50 ps limit, and otherwise its relay goes on toward the loads until it is clear
            # of the macro.
            set macro [macro_at $x $y]
            if {$macro ne "" && $far_slew <= 50.0} {
                puts [format "ECO clock slew: %s not buffered at %.1f ps, the middle of its wire at (%.1f, %.1f) lies over %s" \
                    [$net getName] $far_slew $x $y $macro]
                continue
            }
            # Halfway along either L of the wire, for a load beyond a macro whose straight middle lies over
            # it. On run 31 the relays of clkbuf_3_1_0_u_window__11624_'s net, 85 um from channel B down to
            # the south of bank 3, slid to the load in every round and left 52.7 ps at SS, while the L down
            # channel B had its middle in the channel.
            if {$macro ne ""} {
                set half [expr {(abs($group_x - $driver_x) + abs($group_y - $driver_y)) / 2.0}]
                foreach first {vertical horizontal} {
                    if {$first eq "vertical"} {
                        set leg [expr {abs($group_y - $driver_y)}]
                        set sign_y [expr {$group_y >= $driver_y ? 1.0 : -1.0}]
                        set sign_x [expr {$group_x >= $driver_x ? 1.0 : -1.0}]
                        if {$half <= $leg} {
                            set corner_x $driver_x
                            set corner_y [expr {$driver_y + $sign_y * $half}]
                        } else {
                            set corner_x [expr {$driver_x + $sign_x * ($half - $leg)}]
                            set corner_y $group_y
                        }
                    } else {
                        set leg [expr {abs($group_x - $driver_x)}]
                        set sign_y [expr {$group_y >= $driver_y ? 1.0 : -1.0}]
                        set sign_x [expr {$group_x >= $driver_x ? 1.0 : -1.0}]
                        if {$half <= $leg} {
                            set corner_x [expr {$driver_x + $sign_x * $half}]
                            set corner_y $driver_y
                        } else {
                            set corner_x $group_x
                            set corner_y [expr {$driver_y + $sign_y * ($half - $leg)}]
                        }
                    }
                    if {[macro_at $corner_x $corner_y] eq ""} {
                        set x $corner_x
                        set y $corner_y
                        set macro ""
                        break
                    }
                }
            }
            for {set share 0.55} {$macro ne "" && $share <= 1.0} {set share [expr {$share + 0.05}]} {
                set x [expr {$driver_x + ($group_x - $driver_x) * $share}]
                set y [expr {$driver_y + ($group_y - $driver_y) * $share}]
                set macro [macro_at $x $y]
            }
            set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $names] \
                -location [list $x $y] -buffer_name clkslew -net_name clkslew_net]
            set new_net [[$buffer findITerm Y] getNet]
            if {[$net getNonDefaultRule] ne "NULL"} {
                $new_net setNonDefaultRule [$net getNonDefaultRule]
            }
            $new_net setSigType CLOCK
            {*}$::env(NET_LAYERS_COMMAND) M6-M7 [get_nets [$new_net getName]]
            puts [format "ECO clock slew: %s buffered at (%.1f, %.1f) for %d loads over the aim" [$net getName] $x $y \
                [llength $group]]
            incr added
        }
    }
    puts "ECO clock slew: $added buffers added on long tree wires in round $round"

    # The port budgets count from the mean register arrival, which the changed tree moves, so the
    # constraints are read again, as after the tree was built (flow/clock_repair.tcl). Without this the
    # ECO kept the reference of the tree as built and read 6.1 ps more setup than our aged timing check on
    # a scan input path (clock tree attempt 4c).
    if {[dict size $resized] || $added} {
        set ::clock_tree_built 1
        source $::env(BLOCK_SDC)
        set_propagated_clock [all_clocks]
    }
    dict for {name master} $resized {
        puts "ECO clock slew: $name now $master"
    }
    puts "ECO clock slew: [dict size $resized] tree cells made stronger in round $round"
}

# Clock gates whose enable misses setup
# A gate is clocked near the root of the tree, while its enable comes from leaf registers or, at the front
# end's counter gate, from quad_valid, whose budget counts from the mean register arrival. The gate's own
# setup time is then a large share of what is left: 57 to 67 ps for the RVT ICGx1 at SS, about 20 ps more
# than the SLVT cell of the same size and footprint. The repair leaves clock gates alone, because they are
# kept off its cell list so that every gate comes from the RTL. A gate with less setup at its enable than
# the repair aims at takes the SLVT cell here.
# Run 21 passed sign-off at +0.03 ps on the counter gate's enable, and trial h2 of runs/congestion.rst
# ended its ECO at -2.7 ps there.
proc speed_up_clock_gates {round} {
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(ICGx\d+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
        set enable [sta::find_pin "[$inst getName]/ENA"]
        if {[get_property $enable slack_max] >= 10.0} continue
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        lappend swapped [$inst getName]
    }
    foreach name $swapped {
        puts "ECO clock gate: $name now SLVT (round $round)"
    }
    if {[llength $swapped]} {
        set ::clock_tree_built 1
        source $::env(BLOCK_SDC)
        set_propagated_clock [all_clocks]
    }
}

# Hold buffers on late paths
# A buffer that hold repair added stays after the tree under it changes, and setup repair neither removes
# nor shrinks it. Run 24 ended its rounds at 0.4 ps of setup from scan_in[42] through eight such buffers,
# with 31 ps of hold to spare. On an end under 3 ps of setup, each hold buffer on its worst path takes a
# BUFx2 of its Vt if that leaves 7 ps of hold through it at FF, as the hold repair aims, until the end has
# the 10 ps that the setup repair aims at.
proc lighten_hold_buffers {round} {
    set block [ord::get_db_block]
    set count 0
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 3.0 -group_path_count 50 \
        -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {![regexp {^(hold\d+)/Y$} $name -> inst_name]} continue
            set inst [$block findInst $inst_name]
            set master [[$inst getMaster] getName]
            if {![regexp {^BUFx(3|4|4f|5|6f)(_ASAP7_75t_\w+)$} $master -> size flavour]} continue
            set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
            if {$setup >= 10.0} break
            replace_cell [get_cells $inst_name] [lindex [get_lib_cells */BUFx2$flavour] 0]
            set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast \
                -through [get_pins $inst_name/Y]] 0] slack]
            set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
            if {$hold < 7.0 || $after <= $setup} {
                replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
                continue
            }
            puts [format "ECO hold buffer: %s %s to BUFx2, setup %.1f to %.1f ps, hold %.1f ps (round %d)" \
                $inst_name $master $setup $after $hold $round]
            incr count
        }
    }
    puts "ECO hold buffer: $count made smaller in round $round"
}

# Buffers between an input port and its register, in steps
# The fill inputs reach their registers through about five BUFx2 hold buffers and the port's buffer, and the
# bits leave a window of 10 to 20 ps between setup at SS and hold at FF (run 31: fill_data[293] at -0.25 ps
# of setup and 12.5 ps of hold, fill_data[162] at 16.8 ps of setup and 3.6 ps of hold). A whole buffer moves
# 30 ps at SS and 11 ps at FF, more than the window holds. So a buffer on such a path moves one step along
# its ladder, faster for an end under 3 ps of setup while 7 ps of hold stay through it at FF, slower for an
# end under 7 ps of hold while 5 ps of setup stay through it at SS. The HB2xp67 rungs are slower at FF than
# BUFx2_R for less delay at SS.
set ::buffer_ladders {
    {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L
        HB2xp67_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
}

proc ladder_step {master direction} {
    foreach ladder $::buffer_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index < 0} continue
        return [lindex $ladder [expr {$index + $direction}]]
    }
    return ""
}

proc port_path_buffers {path} {
    set names {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^((hold|input)\d+)/Y$} $name -> inst_name]} {
            lappend names $inst_name
        }
    }
    return $names
}

proc step_port_buffers {round} {
    set block [ord::get_db_block]
    set faster 0
    set slower 0
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -corner slow -slack_max 3.0 \
        -group_path_count 50 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        foreach inst_name [port_path_buffers $path] {
            set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
            if {$setup >= 3.0} break
            set master [[[$block findInst $inst_name] getMaster] getName]
            set step [ladder_step $master -1]
            if {$step eq ""} continue
            replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$step] 0]
            set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast \
                -through [get_pins $inst_name/Y]] 0] slack]
            set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
            if {$hold < 7.0 || $after <= $setup} {
                replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
                continue
            }
            puts [format "ECO port buffer: %s %s to %s, setup %.1f to %.1f ps, hold %.1f ps (round %d)" \
                $inst_name $master $step $setup $after $hold $round]
            incr faster
        }
    }
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner fast -slack_max 7.0 \
        -group_path_count 50 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        foreach inst_name [port_path_buffers $path] {
            if {![string match hold* $inst_name]} continue
            set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $end] 0] slack]
            if {$hold >= 7.0} break
            set master [[[$block findInst $inst_name] getMaster] getName]
            set step [ladder_step $master 1]
            if {$step eq ""} continue
            replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$step] 0]
            set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow \
                -through [get_pins $inst_name/Y]] 0] slack]
            set after [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $end] 0] slack]
            if {$setup < 5.0 || $after <= $hold} {
                replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
                continue
            }
            puts [format "ECO port buffer: %s %s to %s, hold %.1f to %.1f ps, setup %.1f ps (round %d)" \
                $inst_name $master $step $hold $after $setup $round]
            incr slower
        }
    }
    puts "ECO port buffer: $faster steps faster and $slower slower in round $round"
}

# Macro clock feeders away from their source
# flow/clock_repair.tcl puts each macro's feeder on the driver of its source net, and run 27's tree put up
# to four BUFx24 feeders on one driver, at a rail whose next strap of one net lay over a macro: static IR
# drop read 3.49% (VSS) and 3.05% (VDD) there against the 3% limit. Each feeder moves 12 um toward its
# load, or a third of the way when that is shorter, in the first round. Built so at the tree (trial t1),
# the placement after the tree moved, and hold at FF fell to -0.7 ps at the fill inputs.
proc spread_macro_feeders {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match macro_feed_* [$inst getName]]} continue
        set load ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
        if {$load eq ""} continue
        lassign [$inst getLocation] x y
        lassign [$load getLocation] load_x load_y
        set way [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$way == 0} continue
        set share [expr {min(12.0 * $micron, $way / 3.0) / $way}]
        $inst setLocation [expr {round($x + ($load_x - $x) * $share)}] [expr {round($y + ($load_y - $y) * $share)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "ECO macro feeders: $moved moved toward their loads"
}

# Clock buffers at the west edge of channel B
# Static IR drop on VSS is highest along the west edge of channel B, beside the MY column of banks 1 and 3:
# on run 31 every rail node over 17 mV lay within 7 um of that edge, against 10 mV or less in the rest of
# the channel and in channel A. Three tree buffers, which switch every cycle, stood there within 1.5 um of
# one another, and the drop read 3.15% (22.1 mV) at the first of them against the 3% limit. Those three
# move 6 um east along their row in the first round. Moving every tree buffer within 1.5 um of that column
# (55 of them, 10 um) put the port registers up to 105 ps after their mean, and a rule by clusters of tree
# buffers did not find these three before the ECO, so the cells are named.
set ::channel_edge_moves {clkbuf_0_u_reproject__1210_ clkbuf_6_7_0_gpu_clk clkbuf_2_2_0_u_reproject__1210_}

proc spread_channel_edge_clock_buffers {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set moved 0
    foreach name $::channel_edge_moves {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "ECO channel edge: $name not found"
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round($x + 6.0 * $micron)}] $y
        $inst setPlacementStatus PLACED
        puts [format "ECO channel edge: %s moved 6 um east from (%.1f, %.1f)" $name \
            [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
        incr moved
    }
    if {$moved} {
        set ::clock_tree_built 1
        source $::env(BLOCK_SDC)
        set_propagated_clock [all_clocks]
    }
}

# Tree buffers fed across a macro
# The tree builder may hang a buffer under a driver on the far side of a macro even though the driver's own
# driver stands on the buffer's side. On run 29 clkbuf_leaf_5_gpu_clk in channel B fed clkbuf_leaf_9_gpu_clk
# 38 um east along the seam of window bank 3, whose middle no relay can take, at 47.5 to 51.9 ps, and relays
# at either end put the port registers behind it up to 56.5 ps after their mean. Such a buffer, when its
# input is over the slew aim, is fed in the first round from the net above its driver through a buffer of
# the driver's cell, if that net's driver is at least 10 um closer and its way does not cross a macro. The
# drivers are buffers, so the clock stays the same. Moved without the slew and distance terms, five more
# buffers went up a level and left a window net at 64.4 ps.
proc crosses_macro {x0 y0 x1 y1} {
    set steps [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0) / 2.0))}]
    for {set step 1} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        if {[macro_at [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]] ne ""} {
            return 1
        }
    }
    return 0
}

proc feed_from_parent {} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set moved 0
    foreach net [clock_tree_nets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        if {[string match macro_* [$inst getName]]} continue
        set parent_net [[$inst findITerm A] getNet]
        if {$parent_net eq "NULL"} continue
        set parent ""
        foreach iterm [$parent_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent $iterm
            }
        }
        if {$parent eq ""} continue
        lassign [$driver getAvgXY] -> x0 y0
        lassign [$parent getAvgXY] -> x1 y1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![regexp {^BUF} [[$load getMaster] getName]] || [$load isDoNotTouch]} continue
            if {[string match macro_* [$load getName]]} continue
            lassign [$iterm getAvgXY] -> x y
            set way [expr {(abs($x - $x0) + abs($y - $y0)) / $micron}]
            set parent_way [expr {(abs($x - $x1) + abs($y - $y1)) / $micron}]
            if {$parent_way > $way - 10.0} continue
            set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin slew_max] <= $::clock_slew_aim} continue
            if {![crosses_macro [expr {$x0 / $micron}] [expr {$y0 / $micron}] [expr {$x / $micron}] [expr {$y / $micron}]]} continue
            if {[crosses_macro [expr {$x1 / $micron}] [expr {$y1 / $micron}] [expr {$x / $micron}] [expr {$y / $micron}]]} continue
            # A buffer between the net above and the moved one keeps the moved branch one level down, so
            # its arrival changes by the wire alone. Fed straight from the net above, clkbuf_leaf_9_gpu_clk
            # came 36 ps earlier, and filter lane 3's row registers behind it missed setup by 5.0 ps.
            set x [expr {($x1 + $x) / 2.0 / $micron}]
            set y [expr {($y1 + $y) / 2.0 / $micron}]
            if {[macro_at $x $y] ne ""} {
                lassign [$iterm getAvgXY] -> x y
                set x [expr {$x / $micron}]
                set y [expr {$y / $micron}]
            }
            set load_pin "[$load getName]/[[$iterm getMTerm] getName]"
            $iterm disconnect
            $iterm connect $parent_net
            set buffer [insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [get_pins $load_pin] \
                -location [list $x $y] -buffer_name clkfeed -net_name clkfeed_net]
            set new_net [[$buffer findITerm Y] getNet]
            if {[$net getNonDefaultRule] ne "NULL"} {
                $new_net setNonDefaultRule [$net getNonDefaultRule]
            }
            $new_net setSigType CLOCK
            {*}$::env(NET_LAYERS_COMMAND) M6-M7 [get_nets [$new_net getName]]
            puts [format "ECO tree: %s fed from %s through %s at (%.1f, %.1f), %.1f um in place of %.1f um" \
                [$load getName] [$parent_net getName] [$buffer getName] $x $y $parent_way $way]
            incr moved
        }
    }
    puts "ECO tree: $moved buffers fed from the net above their driver"
    if {$moved} {
        set ::clock_tree_built 1
        source $::env(BLOCK_SDC)
        set_propagated_clock [all_clocks]
    }
}

# Registers at the gpu_clk ports, the scan chains' ends among them, found through the buffers and
# inverters between them and their ports
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach port [$block getBTerms] {
        if {![regexp {^(quad|fill|shade|result|drain|scan_in|scan_out)} [$port getName]]} continue
        set queue [list [$port getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                    set other [expr {[$port getIoType] eq "INPUT" ? [$inst findITerm Y] : [$inst findITerm A]}]
                    if {$other ne "NULL" && $other ne $iterm && [$other getNet] ne "NULL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Port registers late on the tree
# The port budgets count from the mean register arrival, and sign-off holds each port register within
# 37.0 ps of it. On run 27 the writeback's shade port gate hung behind three delay buffers of the tree
# builder, and the slew relays below it put 23 of its registers up to 46.4 ps after the mean at SS. While
# a port register is more than 30 ps after the mean, the buffer that drives its clock gate alone is taken
# out, one for each gate in each round. A first version that went on up the tree also took out the root
# buffer.
proc port_arrivals {} {
    set arrivals {}
    foreach inst [port_registers] {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        if {$pin eq "NULL"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set arrivals $inst $arrival
        }
    }
    return $arrivals
}

proc port_lateness {} {
    set arrivals [port_arrivals]
    if {![dict size $arrivals]} {
        return 0.0
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [expr {[tcl::mathfunc::max {*}$values] - $mean}]
}

proc pull_in_port_registers {round} {
    set arrivals [port_arrivals]
    if {![dict size $arrivals]} return
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set latest 0.0
    set removed {}
    set gates {}
    dict for {inst arrival} $arrivals {
        set latest [expr {max($latest, $arrival - $mean)}]
        if {$arrival - $mean <= 30.0} continue
        # up the clock path to the register's clock gate
        set iterm [$inst findITerm CLK]
        set gate ""
        for {set level 0} {$level < 20 && $gate eq ""} {incr level} {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} break
            set cell [$driver getInst]
            if {[string match ICG* [[$cell getMaster] getName]]} {
                set gate $cell
            } elseif {[regexp {^BUF} [[$cell getMaster] getName]]} {
                set iterm [$cell findITerm A]
            } else {
                break
            }
        }
        if {$gate eq "" || [$gate getName] in $gates} continue
        lappend gates [$gate getName]

        # the buffer that drives the gate alone, if there is one
        set iterm [$gate findITerm CLK]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} continue
        set cell [$driver getInst]
        if {![regexp {^BUF} [[$cell getMaster] getName]] || [$cell isDoNotTouch]} continue
        if {[llength [[$driver getNet] getITerms]] != 2} continue
        set upstream [[$cell findITerm A] getNet]
        if {$upstream eq "NULL"} continue
        set output_net [$driver getNet]
        lappend removed [$cell getName]
        $iterm disconnect
        $iterm connect $upstream
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
    }
    puts [format "ECO port registers: latest %.1f ps after their mean (round %d), %d delay buffers taken out: %s" \
        $latest $round [llength $removed] $removed]
    if {[llength $removed]} {
        set ::clock_tree_built 1
        source $::env(BLOCK_SDC)
        set_propagated_clock [all_clocks]
    }
}

# One round: repair on the extraction, route the touched nets again and extract once more
proc eco_round {round} {
    set block [ord::get_db_block]
    if {$round > 1} {
        remove_fillers
    }
    set before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before [$net getName] [pin_places $net]
    }
    global_route -start_incremental
    if {$round == 1} {
        spread_macro_feeders
        feed_from_parent
        spread_channel_edge_clock_buffers
    }
    pull_in_port_registers $round
    speed_up_clock_gates $round
    if {$::clock_slew_repair} {
        repair_clock_slew $round
    }

    # Slew and load on extracted wires
    # test_mode is freed so that repair sees its net, which the timer gives no transition while case
    # analysis holds it. The 5% margin covers the change on nets routed again below.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 5 -cap_margin 5 {*}$::env(REPAIR_DESIGN_OPTIONS)
    set_case_analysis 0 [get_ports test_mode]

    # Setup only where it misses, and a few cells at a time: a full setup repair here resizes most of the
    # design, and every touched net must be routed again. On sign-off's extraction this session reads
    # sign-off's setup within 0.3 ps (run 17), so the repair aims at 10 ps for the routing of the touched
    # nets alone.
    if {[worst_slack -max -corner slow] < 10.0} {
        repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_SETUP_OPTIONS) -verbose
    }
    lighten_hold_buffers $round

    # Hold with the delay cells, at ends under 7 ps on extracted wires. On sign-off's extraction this session
    # reads hold within 1.4 ps of sign-off (run 17, a fill input), because a port's input delay counts from
    # the mean clock arrival, which sign-off takes at each corner alone.
    repair_hold_in_two_passes repair_timing -hold_margin 7 {*}$::hold_setup_margin {*}$::env(ECO_HOLD_OPTIONS) -verbose
    step_port_buffers $round
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    # The router keeps every wire that stands, so the wires of each touched net are taken off first.
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [pin_places $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "ECO: $touched nets to route again (round $round)"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

    filler_placement $::env(FILL_CELLS)
    check_placement
    extract_for_timing
}

extract_for_timing
report_slack before
report_slew before
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# Routing the touched nets again takes back a few ps of what the repair gained. A round that leaves setup
# under 3 ps or hold under the repair's 7 ps on the extraction, a data pin over the slew limit, or a port
# register more than 30 ps after their mean, is followed by another, up to four rounds. Run 20 stopped
# after one round with setup and hold met and two pins at up to 129.6 ps. Sign-off's hold bar at FF is
# 6 ps, and this session has read hold up to 0.9 ps above sign-off.
for {set round 1} {$round <= 4} {incr round} {
    eco_round $round
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts [format "ECO round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
    report_checks -path_delay max -corner slow -group_path_count 3 -format end
    report_checks -path_delay min -corner fast -group_path_count 3 -format end
    set slew_pins [report_slew "round $round"]
    set lateness [port_lateness]
    puts [format "ECO round %d: port registers up to %.1f ps after their mean" $round $lateness]
    if {$setup >= 3.0 && $hold >= 7.0 && $slew_pins == 0 && $lateness <= 30.0} break
}
report_slack after
report_slew after

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc

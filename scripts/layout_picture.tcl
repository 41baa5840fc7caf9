# Floorplan picture for the README: LAYOUT_DEF in, LAYOUT_PNG out

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram7_64x256.lef
read_lef $kit/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Units in the order the data passes them, west to east. Each gets a highlight group of its own, so its
# cells come out in one colour; repair and clock buffers that belong to no unit stay grey.
set units {
    0 {u_reproject/* u_register_port/* u_config/*}
    1 {u_fill/*}
    2 {u_window/*}
    3 {u_crossbar/*}
    4 {g_lane*u_filter/*}
    5 {g_lane*u_test/* u_rate/*}
    6 {u_writeback/*}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {group patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                gui::highlight_inst $name $group
                break
            }
        }
    }
}

# With LAYOUT_NETS, the nets that it lists take the last colour in place of the clock nets (the ECO's
# touched nets).
if {[info exists ::env(LAYOUT_NETS)]} {
    set shown 0
    foreach name [split [string trim [read [open $::env(LAYOUT_NETS)]]] "\n"] {
        if {[$block findNet $name] ne "NULL"} {
            gui::highlight_net $name 7
            incr shown
        }
    }
    puts "Picture: $shown listed nets"
    set queue {}
} else {

# Upper clock nets: every net of a tree that drives another buffer, inverter or clock gate
set queue {}
foreach port {gpu_clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
}
set upper 0
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set next {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    if {[llength $next]} {
        gui::highlight_net [$net getName] 7
        incr upper
        lappend queue {*}$next
    }
}
puts "Picture: $upper upper clock nets"
}

# Cells and macro outlines only, with the clock nets drawn over them
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $coordinate}]
save_image -area $area -width 800 $::env(LAYOUT_PNG)

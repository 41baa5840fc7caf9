# Macro placement
#
# The history window is four columns of four 64x256 macros in two facing pairs, west to east
# [MY | channel A | R0] [MY | channel B | R0]. The pair of channel B is flush with the north edge of the core,
# and the pair of channel A stands 4.8 um below it (north_channel). Each bank's four strips
# sit as a 2 x 2 group around its channel: channel A holds bank 0 in rows 1 and 2 and bank 2 in rows 3 and 4,
# channel B banks 1 and 3, counted from the north, and strips 0 and 1 face each other in the first row of
# their bank. The four 256x128 macros stand in two columns of two near the east edge, pins facing west.

# The flow sources this file inside a procedure, so the procedures below share these as globals.
global block micron site m4_first m4_pitch
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

set site 0.054
set channel 25.0
# Macros stacked in a column stand apart by this much. Abutted, the wire into a pin at the top of one macro
# runs into the obstruction of the macro above, and the router leaves a short and spacing faults there.
set stack_gap 0.96
# The pair of channel A stands this far below the north edge of the core. The buses from the west band's
# port registers and fill buffer to the registers at the north end of channel B crossed bank 0 at its top
# on M6 alone, the one layer that crosses a macro west to east, and run 20's global route ran over there
# by about 50 tracks. The rows between the macros and the core's edge get the soft blockage of a short row
# stretch (below), so the placer leaves them to the wires and M2 and M4 cross there too, about 150 tracks
# more. Later repairs may still put buffers there: trial g1 of runs/congestion.rst had 362 cells in them.
set north_channel 4.8
set shortest_row 14.04
set row_halo $::env(MACRO_ROWS_HALO_X)
set writeback_channel [expr {$shortest_row + 2 * $row_halo}]
set output_band [expr {$shortest_row + $row_halo}]

proc snap {value} {
    expr {$::site * round($value / $::site)}
}

# The macro pins are M4 stubs at the macro edge, one M4 track apart. A macro whose pins fall between the M4
# tracks leaves every pin without an access point, so each macro is moved down onto the track grid.
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_tracks [[ord::get_db_block] findTrackGrid $m4]
set m4_lines [$m4_tracks getGridY]
set m4_first [expr {double([lindex $m4_lines 0]) / $micron}]
set m4_pitch [expr {double([lindex $m4_lines 1] - [lindex $m4_lines 0]) / $micron}]

proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    return [expr {double([$box yMin] + [$box yMax]) / 2 / $::micron}]
                }
            }
        }
    }
    error "macros.tcl: [$master getName] has no M4 pin"
}

proc on_track {master y} {
    set pin [expr {$y + [pin_offset $master]}]
    set steps [expr {floor(($pin - $::m4_first) / $::m4_pitch + 1e-6)}]
    expr {$::m4_first + $steps * $::m4_pitch - [pin_offset $master]}
}

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Sum of standard cell area of the instances under these top-level names, in um2.
proc unit_area {patterns} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set top [lindex [split [$inst getName] /] 0]
        foreach pattern $patterns {
            if {[string match $pattern $top]} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
    expr {$area / $::micron / $::micron}
}

set window [macros_of fakeram7_64x256]
set writeback [macros_of fakeram_256x128]
if {[llength $window] != 16 || [llength $writeback] != 4} {
    error "macros.tcl: expected 16 window and 4 writeback macros, found [llength $window] and [llength $writeback]"
}
set window_master [[lindex $window 0] getMaster]
set window_width [expr {double([$window_master getWidth]) / $micron}]
set window_height [expr {double([$window_master getHeight]) / $micron}]
set writeback_master [[lindex $writeback 0] getMaster]
set writeback_width [expr {double([$writeback_master getWidth]) / $micron}]
set writeback_height [expr {double([$writeback_master getHeight]) / $micron}]

# The west band (port registers, front end, fill buffer) and the east region (crossbar, lanes, tests,
# rate select, writeback logic) share the width that the macros leave, in proportion to their cells.
set west_area [unit_area {u_reproject* u_fill*}]
set east_area [unit_area {*crossbar* *filter* *lane* *test* u_rate* u_writeback*}]
set window_span [expr {4 * $window_width + 2 * $channel}]
set writeback_span [expr {2 * $writeback_width + $writeback_channel + $output_band}]
set free_width [expr {$core_right - $core_left - $window_span - $writeback_span}]
set west_band [expr {max(20.0, $free_width * $west_area / ($west_area + $east_area))}]
puts [format "Macro plan: west cells %.0f um2, east cells %.0f um2, west band %.1f um, east region %.1f um" \
    $west_area $east_area $west_band [expr {$free_width - $west_band}]]

# window columns, west to east
set column_x [list [snap [expr {$core_left + $west_band}]]]
lappend column_x [snap [expr {[lindex $column_x 0] + $window_width + $channel}]]
lappend column_x [expr {[lindex $column_x 1] + $window_width}]
lappend column_x [snap [expr {[lindex $column_x 2] + $window_width + $channel}]]
set column_orientation {MY R0 MY R0}

# bank -> {first column, first row}
set bank_place {0 {0 1} 2 {0 3} 1 {2 1} 3 {2 3}}
foreach inst $window {
    set name [$inst getName]
    if {![regexp -nocase {strip\D*?(\d+)} $name -> strip] || ![regexp -nocase {bank\D*?(\d+)} $name -> bank]} {
        error "macros.tcl: no strip and bank in the name $name"
    }
    lassign [dict get $bank_place [expr {$bank % 4}]] first_column first_row
    set column [expr {$first_column + $strip % 2}]
    set row [expr {$first_row + $strip / 2}]
    set top [expr {$core_top - ($column < 2 ? $north_channel : 0.0)}]
    set y [on_track $window_master [expr {$top - $row * $window_height - ($row - 1) * $stack_gap}]]
    place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
        -orientation [lindex $column_orientation $column] -exact
}

# Writeback: parity 0 in the west column, parity 1 in the east one, depth/age above color in each.
set east_column [snap [expr {$core_right - $output_band - $writeback_width}]]
set west_column [snap [expr {$east_column - $writeback_channel - $writeback_width}]]
foreach inst $writeback {
    set name [$inst getName]
    if {![regexp -nocase {depth|color} $name kind] ||
        !([regexp -nocase {parity\D*?(\d)} $name -> parity] || [regexp -nocase {(?:depth|color)\D*?(\d)} $name -> parity])} {
        error "macros.tcl: no depth or color bank and parity in the name $name"
    }
    set x [expr {$parity % 2 ? $east_column : $west_column}]
    set row [expr {[string match -nocase c* $kind] ? 2 : 1}]
    set y [on_track $writeback_master [expr {$core_top - $row * $writeback_height - ($row - 1) * $stack_gap}]]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# Rows between a macro and the next macro or the core edge that are too short for a tap, once the row halos
# are taken off, get a soft blockage: the rows keep their end caps, and global placement puts no logic there.
proc span {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::micron} }
}
set boxes [lmap inst [concat $window $writeback] { span $inst }]
set blocked 0
foreach box $boxes {
    lassign $box left bottom right top
    foreach side {west east south north} {
        switch $side {
            west  { set reach [expr {$left - $core_left}] }
            east  { set reach [expr {$core_right - $right}] }
            south { set reach [expr {$bottom - $core_bottom}] }
            north { set reach [expr {$core_top - $top}] }
        }
        set halos 1
        foreach other $boxes {
            lassign $other other_left other_bottom other_right other_top
            set beside [expr {$other_bottom < $top && $other_top > $bottom}]
            set above [expr {$other_left < $right && $other_right > $left}]
            switch $side {
                west  { set gap [expr {$beside && $other_right <= $left ? $left - $other_right : 1e9}] }
                east  { set gap [expr {$beside && $other_left >= $right ? $other_left - $right : 1e9}] }
                south { set gap [expr {$above && $other_top <= $bottom ? $bottom - $other_top : 1e9}] }
                north { set gap [expr {$above && $other_bottom >= $top ? $other_bottom - $top : 1e9}] }
            }
            if {$gap <= $reach} {
                set reach $gap
                set halos 2
            }
        }
        if {$reach <= 0.001 || $reach - $halos * $row_halo > $shortest_row - 0.001} continue
        switch $side {
            west  { set region [list [expr {$left - $reach}] $bottom $left $top] }
            east  { set region [list $right $bottom [expr {$right + $reach}] $top] }
            south { set region [list $left [expr {$bottom - $reach}] $right $bottom] }
            north { set region [list $left $top $right [expr {$top + $reach}]] }
        }
        create_blockage -region $region -soft
        incr blocked
    }
}
puts "Macro plan: [llength $boxes] macros placed, $blocked short row stretches blocked"

# Power grid: M1 and M2 rails, M5 straps over cells and macros (they reach the macros' M4 pins), and an
# M8/M9 mesh. M6 and M7 carry only the via stacks from M5 to M8, since the clock trunks and the buses use them.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The VDD and VSS straps on M5 stand half a pitch apart. Each strap is a narrow pass for wires running west
# to east: its stacks from the M2 rails take an M4 track at every other rail, and its stacks to M8 take
# 0.6 um of M6 under every M8 strap of its net. With the two straps of a pair 0.072 um apart, both nets'
# stacks stood in one gcell column every 10.8 um, and most of the edges over capacity in run 20's global
# route lay on such a column (runs/congestion.rst). Apart, each column carries half of them; every rail
# still reaches a strap of its net every 10.8 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.2 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 12.0 -offset 3.0

# stacks
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks are cut to at most 8 rows under the wider M8 straps, so that their M6 landings stay within
# M6's maximum width of 0.64 um and every V7 keeps 11 nm of M7 at both ends. The cut pitch keeps V6 and V7
# 45 nm apart.
#
# Each stack's landing takes the M6 tracks over its height from the wires that run west to east: 0.6 um
# with 8 rows, at every crossing of an M5 strap with an M8 strap of its net. Most of the gcell edges over
# capacity in run 23's global route stood beside a strap column (runs/congestion.rst). The grid is built
# here with 8 rows, for the placement and the tree, and flow/route_prepare.tcl builds it again with 2 rows
# (landings of 0.16 um) before global routing, so that the placement, spares and tree of run 23 stay.
# Built with 2 rows from the floorplan on, the placement moved, and hold at FF fell to +0.2 ps at the fill
# inputs (trial m1 of runs/congestion.rst).
if {![info exists pdn_stack_rows]} {
    set pdn_stack_rows 8
}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $pdn_stack_rows

# mesh
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the M5 straps of the core grid run over them and join their M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

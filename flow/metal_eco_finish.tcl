# Metal-only ECO, third session: the spliced DEF as the finishing step's database

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [$net isSpecial]} {
        incr wired
    }
}
puts "ECO finish: [llength [$block getInsts]] cells, $wired of [llength [$block getNets]] nets wired"
write_db $::env(ECO_FILL_DB)

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]

# MEMORY TURNED BACK
# The first data memory loses its mirror, so its pins face west.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sram2p_256x64"} {
        lappend memories [$inst getName]
    }
}
set memory [$block findInst [lindex [lsort -dictionary $memories] 0]]
set box [$memory getBBox]
$memory setPlacementStatus PLACED
place_macro -macro_name [$memory getName] -orientation R0 -exact -allow_overlap \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
puts "turned [$memory getName] to R0"

# ROUTE TABLE TURNED BACK
set table [lindex [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? [$inst getName] : [continue]}
}]] 0]
set table [$block findInst $table]
set box [$table getBBox]
$table setPlacementStatus PLACED
place_macro -macro_name [$table getName] -orientation R0 -exact -allow_overlap \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
puts "turned [$table getName] to R0"

# LINK PIN ON THE EAST EDGE
set die [$block getDieArea]
place_pin -pin_name {link_data[0]} -layer M4 -pin_size {0.024 0.024} \
    -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [expr {[$die yMax] / 2}]]]
puts "moved link_data\[0\] to the east edge"

write_db [file join $env(FLOW_BUILD) check_test faulty.odb]

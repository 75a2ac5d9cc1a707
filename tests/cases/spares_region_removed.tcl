read_db $env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set north_edge [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 3}]

# CLUSTERS IN THE NORTHERN THIRD
# The route tables and the credit bus registers stand there. A cluster goes
# when every one of its cells lies in that third.
set members [dict create]
set partly_south [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    dict lappend members $cluster $inst
    if {[[$inst getBBox] yMin] < $north_edge} {
        dict set partly_south $cluster 1
    }
}
set removed [lmap cluster [lsort [dict keys $members]] {
    if {[dict exists $partly_south $cluster]} continue
    set cluster
}]
if {![llength $removed] || [llength $removed] == [dict size $members]} {
    error "[llength $removed] of [dict size $members] spare clusters lie in the northern third"
}

# REMOVAL
# The spares and their nets are marked do-not-touch, which the database
# would refuse to destroy or disconnect.
set nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_(c\d+)_} [$net getName] -> cluster] && $cluster in $removed} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
set cells 0
foreach cluster $removed {
    foreach inst [dict get $members $cluster] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "removed [llength $removed] of [dict size $members] spare clusters ($removed), $cells cells and [llength $nets] nets"
write_db $env(CHECK_OUTPUT)

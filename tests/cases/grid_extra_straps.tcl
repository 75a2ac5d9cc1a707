read_db $env(CHECK_DB)
set block [ord::get_db_block]
set shift [expr {round(1.44 * [$block getDbUnitsPerMicron])}]

# Every VDD strap on M6 and M7 gets a twin a quarter pitch away, so VDD
# takes about twice its planned tracks.
set added 0
set swire [lindex [[$block findNet VDD] getSWires] 0]
foreach wire [$swire getWires] {
    if {[$wire isVia]} {
        continue
    }
    set layer [$wire getTechLayer]
    if {[$layer getName] ni {M6 M7}} {
        continue
    }
    set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lset box 1 [expr {[lindex $box 1] + $shift}]
        lset box 3 [expr {[lindex $box 3] + $shift}]
    } else {
        lset box 0 [expr {[lindex $box 0] + $shift}]
        lset box 2 [expr {[lindex $box 2] + $shift}]
    }
    odb::dbSBox_create $swire $layer {*}$box STRIPE
    incr added
}
if {$added == 0} {
    error "no VDD strap on M6 or M7 to copy"
}
puts "added $added VDD straps on M6 and M7"
write_db $env(CHECK_OUTPUT)

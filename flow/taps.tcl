source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SHORT ROWS
# Row pieces in the pin channels beside macros can come out of the tap
# command without a tap. Each such piece gets one in its middle, and every
# piece is then held to the reach of the kit's tap rule.
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        dict lappend taps_by_row [lindex [$inst getLocation] 1] [$inst getLocation]
    }
}
set added 0
set worst_reach 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps_x {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach location [dict get $taps_by_row [$box yMin]] {
            lassign $location x y
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend taps_x $x
            }
        }
    }
    if {![llength $taps_x]} {
        set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 / $site_width * $site_width}]
        set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        lappend taps_x $x
        incr added
    }
    set taps_x [lsort -integer $taps_x]
    set reach [expr {max([lindex $taps_x 0] - [$box xMin], [$box xMax] - [lindex $taps_x end])}]
    foreach left [lrange $taps_x 0 end-1] right [lrange $taps_x 1 end] {
        set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    set worst_reach [expr {max($worst_reach, $reach)}]
}
figure short_row_taps_added $added
figure tap_reach_um [format %.2f [to_um $worst_reach]]
if {[to_um $worst_reach] > $tap_reach} {
    error "a row piece has a site [format %.2f [to_um $worst_reach]] um from its nearest tap"
}

write_stage taps

set share_limit 0.25
set grid_layers {M6 M7}
set supply_nets {VDD VSS}

read_db $env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Merged length of a list of {start end} intervals.
proc covered_length {intervals} {
    set total 0
    set reach ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$reach eq "" || $start > $reach} {
            incr total [expr {$end - $start}]
            set reach $end
        } elseif {$end > $reach} {
            incr total [expr {$end - $reach}]
            set reach $end
        }
    }
    return $total
}

# TRACKS TAKEN BY THE STRAPS
# A track is taken along the stretch where a minimum-width wire on it would
# break the spacing to a strap, so each strap takes its own width plus the
# spacing on both sides. A strap that stops short takes its tracks only along
# its length, and the share is the taken track length over all track length.
set failures 0
foreach layer_name $grid_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
    if {$grid eq "NULL"} {
        puts "FAIL grid share $layer_name: the database has no such layer or no tracks on it"
        incr failures
        continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set tracks [$grid getGridY]
        set track_length [expr {[$die xMax] - [$die xMin]}]
    } else {
        set tracks [$grid getGridX]
        set track_length [expr {[$die yMax] - [$die yMin]}]
    }
    set half_wire [expr {[$layer getWidth] / 2}]
    set taken [dict create]
    set straps 0
    foreach net_name $supply_nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            puts "FAIL grid share $layer_name: no net $net_name"
            incr failures
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                incr straps
                if {$horizontal} {
                    lassign [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]] low high start end
                } else {
                    lassign [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] low high start end
                }
                set reach [expr {[$layer getSpacing [expr {$high - $low}] [expr {$end - $start}]] + $half_wire}]
                set start [expr {max($start - $reach, $horizontal ? [$die xMin] : [$die yMin])}]
                set end [expr {min($end + $reach, $horizontal ? [$die xMax] : [$die yMax])}]
                foreach position $tracks {
                    if {$position > $low - $reach && $position < $high + $reach} {
                        dict lappend taken $net_name,$position [list $start $end]
                        dict lappend taken all,$position [list $start $end]
                    }
                }
            }
        }
    }
    if {$straps == 0} {
        puts "FAIL grid share $layer_name: no supply straps on the layer"
        incr failures
        continue
    }

    # SHARE PER NET AND TOTAL
    set all_tracks [expr {double([llength $tracks]) * $track_length}]
    set shares [dict create]
    foreach key [concat $supply_nets all] {
        set length 0
        dict for {entry intervals} $taken {
            if {[string match $key,* $entry]} {
                incr length [covered_length $intervals]
            }
        }
        dict set shares $key [expr {$length / $all_tracks}]
    }
    set figure [format "%.1f%% of %d tracks (VDD %.1f%%, VSS %.1f%%, %d strap segments)" \
        [expr {100 * [dict get $shares all]}] [llength $tracks] [expr {100 * [dict get $shares VDD]}] \
        [expr {100 * [dict get $shares VSS]}] $straps]
    if {[dict get $shares all] > $share_limit} {
        puts "FAIL grid share $layer_name: $figure, above [expr {round(100 * $share_limit)}]%"
        incr failures
    } else {
        puts "PASS grid share $layer_name: $figure"
    }
}
if {$failures} {
    exit 1
}

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# CLUSTER CONTENTS
# The cells go into the cluster's rows, each to the row that is shortest so
# far, ties last, so that the cluster stays close to a square.
set cluster_cells {}
foreach {master_name count} $spare_cluster_cells {
    for {set k 0} {$k < $count} {incr k} {
        lappend cluster_cells $master_name
    }
}
for {set k 0} {$k < $spare_tie_low_count} {incr k} {
    lappend cluster_cells $spare_tie_low
}
lappend cluster_cells $spare_tie_high
foreach master_name [lsort -unique $cluster_cells] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for the spare cells"
    }
    set width_of($master_name) [$master getWidth]
}
set row_cells [lrepeat $spare_cluster_rows {}]
set row_widths [lrepeat $spare_cluster_rows 0]
foreach master_name [lsort -command {apply {{a b} {
    upvar 1 width_of width_of
    expr {$width_of($b) - $width_of($a)}
}}} $cluster_cells] {
    set shortest 0
    for {set row 1} {$row < $spare_cluster_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
            set shortest $row
        }
    }
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $master_name]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width_of($master_name)}]
}
# Room for a tap that may stand in a row of the cluster.
set tap_width [[$db findMaster $tap_master] getWidth]
set cluster_width [expr {[tcl::mathfunc::max {*}$row_widths] + $tap_width + 2 * $site_width}]
set cluster_height [expr {$spare_cluster_rows * $row_height}]

# KEEP-OUT
# The memories with a clearance, the first part of their pin channels, where
# the pins' wires fan out, and the fixed port registers with a clearance.
set keepouts {}
set clearance [to_dbu $spare_macro_clearance]
set port_clearance [to_dbu $spare_port_clearance]
set fixed_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        lappend keepouts [pin_channel $inst $spare_channel_depth $macro_halo]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set port_register_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $ports_without_buffer $name] >= 0
            || [string match scan_* $name] || [string match *rst_n $name]} {
        continue
    }
    foreach inst [port_registers [string map {[ \\[ ] \\]} $name]] {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $port_clearance}] [expr {[$box yMin] - $port_clearance}] \
            [expr {[$box xMax] + $port_clearance}] [expr {[$box yMax] + $port_clearance}]]
        incr port_register_count
    }
}
figure spare_port_registers_kept_clear $port_register_count

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# CANDIDATE PLACES
# A cluster's lower left corner on a row, on the candidate pitch, with the
# whole cluster inside the core and clear of every keep-out.
set pitch [expr {max($site_width, [to_dbu $spare_candidate_pitch] / $site_width * $site_width)}]
set row_step [expr {max(1, [to_dbu $spare_candidate_pitch] / $row_height)}]
# Rows are cut at the memories, so each row height may hold several
# segments, and every row of a cluster must lie in one of them.
set segments [dict create]
foreach db_row [$block getRows] {
    lassign [$db_row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$db_row getSiteCount] * $site_width}]
    dict lappend segments $row_y [list $row_x $row_end [$db_row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
proc segment_at {y x0 x1} {
    global segments
    if {![dict exists $segments $y]} {
        return ""
    }
    foreach segment [dict get $segments $y] {
        lassign $segment start end orient
        if {$x0 >= $start && $x1 <= $end} {
            return $segment
        }
    }
    return ""
}
set candidates {}
for {set r 0} {$r + $spare_cluster_rows <= [llength $row_ys]} {incr r $row_step} {
    set y [lindex $row_ys $r]
    set row_x [tcl::mathfunc::min {*}[lmap segment [dict get $segments $y] {lindex $segment 0}]]
    for {set x $row_x} {$x + $cluster_width <= [$core xMax]} {incr x $pitch} {
        set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
        set clear 1
        for {set row 0} {$row < $spare_cluster_rows} {incr row} {
            set row_y [lindex $row_ys [expr {$r + $row}]]
            if {$row_y != $y + $row * $row_height || [segment_at $row_y $x [expr {$x + $cluster_width}]] eq ""} {
                set clear 0
                break
            }
        }
        if {$clear} {
            foreach keepout $keepouts {
                if {[boxes_overlap $box $keepout]} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            lappend candidates [list $r $x [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}]]
        }
    }
}
if {![llength $candidates]} {
    error "no place for a spare cluster"
}
figure spare_candidate_places [llength $candidates]

# REGISTERS OF THE LOGIC
set all_points {}
set fix_points {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_register $inst] || [is_spare $inst]} {
        continue
    }
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend all_points $point
    foreach pattern $spare_fix_units {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend fix_points $point
            break
        }
    }
}
figure spare_logic_registers [llength $all_points]
figure spare_fix_unit_registers [llength $fix_points]

# CLUSTER CENTRES
# Farthest first: each new cluster goes to the free candidate nearest the
# register farthest from every cluster so far. Each new cluster then moves,
# ten rounds, to the candidate nearest the Manhattan centre of the registers
# that it is nearest to, and the round with the smallest largest distance is
# kept. A candidate within two clusters' size of another cluster is taken.
proc nearest_candidate {x y taken} {
    global candidates cluster_width cluster_height
    set best ""
    foreach candidate $candidates {
        lassign $candidate r cx cy_x cy
        set distance [expr {abs($cy_x - $x) + abs($cy - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        set clash 0
        foreach other $taken {
            lassign $other or ox ocx ocy
            if {abs($cy_x - $ocx) < 2 * $cluster_width && abs($cy - $ocy) < 2 * $cluster_height} {
                set clash 1
                break
            }
        }
        if {$clash} {
            continue
        }
        set best $candidate
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no free place for a spare cluster near [to_um $x] [to_um $y]"
    }
    return $best
}

proc largest_distance {points centres} {
    set worst 0
    foreach point $points {
        lassign $point x y
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 2] - $x) + abs([lindex $centre 3] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return $worst
}

proc add_centres {points fixed count} {
    set centres $fixed
    for {set k 0} {$k < $count} {incr k} {
        set far ""
        set far_distance -1
        foreach point $points {
            lassign $point x y
            set nearest ""
            foreach centre $centres {
                set distance [expr {abs([lindex $centre 2] - $x) + abs([lindex $centre 3] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest eq ""} {
                set nearest 0
            }
            if {$nearest > $far_distance} {
                set far $point
                set far_distance $nearest
            }
        }
        if {![llength $centres]} {
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            set far [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
        lappend centres [nearest_candidate [lindex $far 0] [lindex $far 1] $centres]
    }
    set first [llength $fixed]
    set best $centres
    set best_worst [largest_distance $points $centres]
    for {set round 0} {$round < 10} {incr round} {
        set members [dict create]
        foreach point $points {
            lassign $point x y
            set nearest ""
            for {set c 0} {$c < [llength $centres]} {incr c} {
                set centre [lindex $centres $c]
                set distance [expr {abs([lindex $centre 2] - $x) + abs([lindex $centre 3] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set owner $c
                }
            }
            dict lappend members $owner $point
        }
        for {set c $first} {$c < [llength $centres]} {incr c} {
            if {![dict exists $members $c]} {
                continue
            }
            set group [dict get $members $c]
            set us [lmap point $group {expr {[lindex $point 0] + [lindex $point 1]}}]
            set vs [lmap point $group {expr {[lindex $point 0] - [lindex $point 1]}}]
            set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
            set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
            set others [lreplace $centres $c $c]
            lset centres $c [nearest_candidate [expr {($u + $v) / 2}] [expr {($u - $v) / 2}] $others]
        }
        set worst [largest_distance $points $centres]
        if {$worst < $best_worst} {
            set best $centres
            set best_worst $worst
        }
    }
    return $best
}

set centres [add_centres $all_points {} $spare_base_clusters]
figure spare_base_distance_um [format %.1f [to_um [largest_distance $all_points $centres]]]
set centres [add_centres $fix_points $centres $spare_fix_clusters]
figure spare_distance_um [format %.1f [to_um [largest_distance $all_points $centres]]]
figure spare_fix_unit_distance_um [format %.1f [to_um [largest_distance $fix_points $centres]]]

# CLUSTERS
# Clusters are numbered from south to north, then west to east. Every input
# is tied: set and reset pins high, so that a register taken into use
# leaves reset by its own pin, and the rest low, clock pins included.
set ordered [lsort -integer -index 3 [lsort -integer -index 2 $centres]]
set spare_count 0
set cluster 0
foreach centre $ordered {
    lassign $centre first_row x0
    set prefix [format "%sc%02d_" $spare_prefix $cluster]
    set lows {}
    for {set k 0} {$k < $spare_tie_low_count} {incr k} {
        lappend lows [odb::dbNet_create $block "${prefix}low_$k"]
    }
    set high [odb::dbNet_create $block "${prefix}high"]
    set counts [dict create]
    set low_pins 0
    for {set row 0} {$row < $spare_cluster_rows} {incr row} {
        set y [lindex $row_ys [expr {$first_row + $row}]]
        lassign [segment_at $y $x0 [expr {$x0 + $cluster_width}]] row_x row_end orient
        set x $x0
        foreach master_name [lindex $row_cells $row] {
            set master [$db findMaster $master_name]
            set width [$master getWidth]
            # step past any fixed cell, a tap most often
            set moved 1
            while {$moved} {
                set moved 0
                foreach fixed $fixed_cells {
                    if {[boxes_overlap [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]] $fixed]} {
                        set x [expr {$row_x + ([lindex $fixed 2] - $row_x + $site_width - 1) / $site_width * $site_width}]
                        set moved 1
                    }
                }
            }
            if {$x + $width > $row_end} {
                error "cluster $cluster runs past the end of its row at [to_um $x] [to_um $y]"
            }
            set short [lindex [split $master_name _] 0]
            set index [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
            dict set counts $short [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master "${prefix}${short}_$index"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend fixed_cells [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
            set x [expr {$x + $width}]
            incr spare_count
            if {$master_name eq $spare_tie_low} {
                [$inst findITerm L] connect [lindex $lows [expr {[dict get $counts $short] - 1}]]
                continue
            }
            if {$master_name eq $spare_tie_high} {
                [$inst findITerm H] connect $high
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                    $iterm connect $high
                } else {
                    $iterm connect [lindex $lows [expr {$low_pins % $spare_tie_low_count}]]
                    incr low_pins
                }
            }
        }
    }
    incr cluster
}
figure spare_clusters $cluster
figure spare_cells $spare_count

# Timing repair must neither size, buffer nor remove them.
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match "${spare_prefix}*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# CHECKS
global_connect
check_supplies
check_constraints
write_stage spares 1

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir lib.tcl]
set scan_pins {SI SE}
set shown 5                           ;# examples quoted in a FAIL line

read_db $env(CHECK_DB)
set block [ord::get_db_block]

set failures 0
proc verdict {name faults passed_text} {
    global failures shown
    if {[llength $faults]} {
        set examples [join [lrange $faults 0 [expr {$shown - 1}]] "; "]
        set noun [expr {[llength $faults] == 1 ? "fault" : "faults"}]
        puts "FAIL $name: [llength $faults] $noun, such as $examples"
        incr failures
    } else {
        puts "PASS $name: $passed_text"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc short_name {master_name} {
    return [lindex [split $master_name _] 0]
}

# SPARES IN USE
# A metal-only change that takes a spare into use rewires its pins, so the
# tie, float and output rules leave it out. It is still counted.
set used [dict create]
if {[info exists env(SPARE_USED)] && $env(SPARE_USED) ne ""} {
    if {![file readable $env(SPARE_USED)]} {
        puts "FAIL spare use list: cannot read $env(SPARE_USED)"
        exit 1
    }
    set list_file [open $env(SPARE_USED)]
    foreach line [split [read $list_file] "\n"] {
        set name [string trim $line]
        if {$name ne "" && ![string match #* $name]} {
            dict set used $name 1
        }
    }
    close $list_file
}

# SPARES BY CLUSTER
set spares {}
set cluster_of [dict create]
set misnamed {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
        continue
    }
    lappend spares $inst
    if {[regexp "^[string map {. \\.} $spare_prefix](c\\d+)_" [$inst getName] -> cluster]} {
        dict set cluster_of $inst $cluster
    } else {
        lappend misnamed "[$inst getName] names no cluster"
        dict set cluster_of $inst ""
    }
}
if {![llength $spares]} {
    puts "FAIL spare count: no instance named ${spare_prefix}* in $env(CHECK_DB)"
    exit 1
}
set unknown_used {}
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_spare $inst]} {
        lappend unknown_used "$name is no spare cell of the database"
    }
}
if {[dict size $used]} {
    verdict "spare use list" $unknown_used \
        "[dict size $used] spares in use, left out of the tie, float and output rules: [lsort [dict keys $used]]"
}
figure spare_used [dict size $used]

# COUNT PER TYPE
set clusters [expr {$spare_base_clusters + $spare_fix_clusters}]
set planned [dict create]
foreach {master_name count} $spare_cluster_cells {
    dict incr planned $master_name [expr {$count * $clusters}]
}
dict incr planned $spare_tie_low [expr {$spare_tie_low_count * $clusters}]
dict incr planned $spare_tie_high $clusters
set found [dict create]
foreach inst $spares {
    dict incr found [[$inst getMaster] getName]
}
set faults $misnamed
foreach master_name [lsort [dict keys [dict merge $planned $found]]] {
    set want [expr {[dict exists $planned $master_name] ? [dict get $planned $master_name] : 0}]
    set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
    figure spare_count_[short_name $master_name] $have
    if {$have != $want} {
        lappend faults "$master_name $have against $want planned"
    }
}
set cluster_names [lsort -unique [lsearch -all -inline -exact -not [dict values $cluster_of] ""]]
figure spare_clusters [llength $cluster_names]
figure spare_cells [llength $spares]
verdict "spare count" $faults \
    "[llength $spares] cells of [dict size $found] types in [llength $cluster_names] clusters, as planned for $clusters"

# PLACEMENT
# Fixed cells are never legalized, so each must already stand on a row,
# and a cluster's cells within its own rows.
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set faults {}
set extent [dict create]
foreach inst $spares {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        continue
    }
    set on_row 0
    if {[dict exists $row_spans [$box yMin]]} {
        foreach span [dict get $row_spans [$box yMin]] {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
                set on_row 1
                break
            }
        }
    }
    if {!$on_row} {
        lappend faults [format "%s at (%.3f, %.3f) lies on no row" [$inst getName] \
            [to_um [$box xMin]] [to_um [$box yMin]]]
    }
    set cluster [dict get $cluster_of $inst]
    if {[dict exists $extent $cluster]} {
        lassign [dict get $extent $cluster] bottom top
        dict set extent $cluster [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
    } else {
        dict set extent $cluster [list [$box yMin] [$box yMax]]
    }
}
verdict "spare placement" $faults "[llength $spares] cells fixed on rows of the core"

set faults {}
set tallest 0
dict for {cluster span} $extent {
    set height [expr {[lindex $span 1] - [lindex $span 0]}]
    set tallest [expr {max($tallest, $height)}]
    if {$cluster ne "" && $height > $spare_cluster_rows * $row_height} {
        lappend faults [format "%s spans %.2f um from y %.2f, more than its %d rows" \
            $cluster [to_um $height] [to_um [lindex $span 0]] $spare_cluster_rows]
    }
}
figure spare_tallest_cluster_um [format %.2f [to_um $tallest]]
verdict "spare cluster rows" $faults "every cluster within $spare_cluster_rows rows"

# DISTANCE FROM THE REGISTERS
# From the centre of every register of the logic to the centre of the
# nearest spare of each type, in Manhattan distance.
set spare_types {}
foreach {master_name count} $spare_cluster_cells {
    lappend spare_types $master_name
    set points($master_name) {}
}
foreach inst $spares {
    set master_name [[$inst getMaster] getName]
    if {[info exists points($master_name)]} {
        lappend points($master_name) [centre $inst]
    }
}
set registers 0
set fix_registers 0
foreach master_name $spare_types {
    set worst($master_name) -1
    set fix_worst($master_name) -1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_register $inst] || [is_spare $inst]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set in_fix_unit 0
    foreach pattern $spare_fix_units {
        if {[string match $pattern $name]} {
            set in_fix_unit 1
            break
        }
    }
    incr registers
    incr fix_registers $in_fix_unit
    lassign [centre $inst] x y
    foreach master_name $spare_types {
        set nearest -1
        foreach point $points($master_name) {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst($master_name)} {
            set worst($master_name) $nearest
            set farthest($master_name) $name
        }
        if {$in_fix_unit && $nearest > $fix_worst($master_name)} {
            set fix_worst($master_name) $nearest
            set fix_farthest($master_name) $name
        }
    }
}
figure spare_logic_registers $registers
figure spare_fix_unit_registers $fix_registers

foreach {rule limit count table far_table figure_name} [list \
        "spare distance" $spare_distance_limit $registers worst farthest distance \
        "spare fix distance" $spare_fix_distance_limit $fix_registers fix_worst fix_farthest fix_distance] {
    foreach master_name $spare_types {
        set short [short_name $master_name]
        if {![llength $points($master_name)] || $count == 0} {
            puts "FAIL $rule $short: nothing to measure, $count registers and [llength $points($master_name)] spares of $master_name"
            incr failures
            continue
        }
        set distance [to_um [set ${table}($master_name)]]
        figure spare_${figure_name}_${short}_um [format %.2f $distance]
        set text [format "%.2f um from %s, over %d registers, limit %.1f um" \
            $distance [set ${far_table}($master_name)] $count $limit]
        if {$distance > $limit} {
            puts "FAIL $rule $short: $text"
            incr failures
        } else {
            puts "PASS $rule $short: $text"
        }
    }
}

# TIES OF EVERY INPUT
# A set or reset pin is tied high and every other input low, clock and scan
# pins included, by a tie cell of the spare's own cluster that drives spares
# alone.
set ties [dict create $spare_tie_low low $spare_tie_high high]
set input_faults {}
set clock_faults {}
set scan_faults {}
set output_faults {}
set inputs 0
set clock_pins 0
set scan_pin_count 0
set outputs 0
foreach inst $spares {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $ties $master_name] || [dict exists $used [$inst getName]]} {
        continue
    }
    set cluster [dict get $cluster_of $inst]
    set found_scan_pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin "[$inst getName]/[$mterm getName]"
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]

        # outputs drive nothing
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {$net eq "NULL"} {
                continue
            }
            set loads [llength [lmap other [$net getITerms] {
                if {![$other isInputSignal]} continue
                set other
            }]]
            if {$loads || [llength [$net getBTerms]]} {
                lappend output_faults "$pin drives net [$net getName] ($loads loads, [llength [$net getBTerms]] ports)"
            }
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }

        # inputs on a tie of their own cluster
        incr inputs
        set level [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
        set fault ""
        if {$net eq "NULL"} {
            set fault "$pin floats"
        } elseif {[llength [$net getBTerms]]} {
            set fault "$pin is on net [$net getName], which reaches a port"
        } else {
            set drivers {}
            set strangers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                } elseif {![is_spare [$other getInst]]} {
                    lappend strangers [[$other getInst] getName]
                }
            }
            if {[llength $drivers] != 1} {
                set fault "$pin is on net [$net getName] with [llength $drivers] drivers"
            } else {
                set driver [lindex $drivers 0]
                set driver_master [[$driver getMaster] getName]
                if {![is_spare $driver] || ![dict exists $ties $driver_master]} {
                    set fault "$pin is driven by [$driver getName], no spare tie cell"
                } elseif {[dict get $ties $driver_master] ne $level} {
                    set fault "$pin is tied [dict get $ties $driver_master], not $level"
                } elseif {[dict get $cluster_of $driver] ne $cluster} {
                    set fault "$pin is tied by [$driver getName] of another cluster"
                } elseif {[llength $strangers]} {
                    set fault "$pin shares net [$net getName] with [lindex $strangers 0], no spare"
                }
            }
        }
        if {$fault ne ""} {
            lappend input_faults $fault
        }

        # clock and scan pins
        if {[$mterm getSigType] eq "CLOCK"} {
            incr clock_pins
            if {$fault ne ""} {
                lappend clock_faults $fault
            }
        }
        if {[$mterm getName] in $scan_pins} {
            incr scan_pin_count
            lappend found_scan_pins [$mterm getName]
            if {$fault ne ""} {
                lappend scan_faults $fault
            }
        }
    }
    if {[is_register $inst] && [string match SDF* $master_name]
            && [llength [lsort -unique $found_scan_pins]] != [llength $scan_pins]} {
        lappend scan_faults "[$inst getName] is a scan register without pins $scan_pins"
    }
}
verdict "spare inputs tied" $input_faults "$inputs inputs, each on a tie cell of its own cluster"
verdict "spare outputs free" $output_faults "$outputs outputs, none drives a load or a port"
verdict "spare clock pins tied" $clock_faults "$clock_pins clock pins of registers and clock gates, none on a clock tree"
verdict "spare scan pins tied" $scan_faults "$scan_pin_count scan inputs and enables, none on a scan chain"
if {$clock_pins == 0 || $scan_pin_count == 0} {
    puts "FAIL spare register pins: found $clock_pins clock pins and $scan_pin_count scan pins to check"
    incr failures
}

# TIE NETS
set faults {}
set tie_nets 0
foreach inst $spares {
    if {![dict exists $ties [[$inst getMaster] getName]] || [dict exists $used [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        incr tie_nets
        foreach bterm [$net getBTerms] {
            lappend faults "tie net [$net getName] reaches port [$bterm getName]"
        }
        foreach other [$net getITerms] {
            if {![is_spare [$other getInst]]} {
                lappend faults "tie net [$net getName] reaches [[$other getInst] getName], no spare"
            }
        }
    }
}
if {$tie_nets == 0} {
    lappend faults "no tie cell of the spares drives a net"
}
verdict "spare tie nets" $faults "$tie_nets nets, none reaches a port or a cell of the logic"

if {$failures} {
    exit 1
}

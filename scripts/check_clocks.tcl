set clock_names {clk rx_clk}
set corner $env(CHECK_CORNER)
set library_corner [dict get {slow SS fast FF} $corner]

# TIMING VIEWS
source [file join $env(PLATFORM_DIR) platform.tcl]
foreach lib [concat $platform_libs($library_corner) $platform_macro_libs $env(MEMORY_LIBS)] {
    read_liberty $lib
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]
read_sdc $env(CHECK_SDC)

# The tree is measured as built, so derates are taken off and every clock
# propagates, whatever the constraints say for this stage.
unset_timing_derate
set_propagated_clock [all_clocks]
source $platform_rc

# PARASITICS
# A routed database is timed with the SPEF written beside it, because the
# estimate from placement reads the slew at the memory clock pins a third or
# more too high. Only a database without routing gets the estimate.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef_file "[file rootname $env(CHECK_DB)].spef"
if {$routed} {
    if {![file exists $spef_file]} {
        puts "FAIL clock parasitics $corner: $env(CHECK_DB) is routed, but $spef_file is missing"
        exit 1
    }
    read_spef $spef_file
    set parasitics "extracted parasitics from $spef_file"
} else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# TREE STRUCTURE
# A sink's depth is the count of buffers and inverters between it and the
# clock port. Clock gates pass the clock on and are not counted.
set depth_of_net [dict create]
set tree_buffers [dict create]

proc clock_depth {net} {
    global depth_of_net tree_buffers
    if {[dict exists $depth_of_net $net]} {
        return [dict get $depth_of_net $net]
    }
    set depth -1
    if {[llength [$net getBTerms]]} {
        set depth 0
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$inst findITerm A] ne "NULL"} {
                set depth [expr {[clock_depth [[$inst findITerm A] getNet]] + 1}]
                dict set tree_buffers [$inst getName] 1
            } elseif {[regexp {^ICG} $master]} {
                set depth [clock_depth [[$inst findITerm CLK] getNet]]
            }
        }
    }
    dict set depth_of_net $net $depth
    return $depth
}

# SINKS
set failures 0
set rows {}
foreach clock_name $clock_names {
    set sinks [all_registers -clock $clock_name -clock_pins -edge_triggered]
    if {[llength $sinks] == 0} {
        puts "FAIL clock $clock_name $corner: no register is clocked by it"
        incr failures
        continue
    }
    set tree_buffers [dict create]
    set latencies {}
    set slews {}
    set depths {}
    set unreached 0
    foreach pin $sinks {
        lappend latencies [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max]
        set depth [clock_depth [[sta::sta_to_db_pin $pin] getNet]]
        if {$depth < 0} {
            incr unreached
        }
        lappend depths $depth
    }
    set count [llength $sinks]
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    set slew_mean [expr {[tcl::mathop::+ {*}$slews] / $count}]
    set slew_max [tcl::mathfunc::max {*}$slews]
    set deepest [tcl::mathfunc::max {*}$depths]
    lappend rows [format "%-7s %-5s %6d %7d %6d %8.1f %8.1f %8.1f %7.1f %8.1f %8.1f" $clock_name $corner $count \
        [dict size $tree_buffers] $deepest $minimum $mean $maximum [expr {$maximum - $minimum}] $slew_mean $slew_max]

    set figure [format "%d sinks, %d buffers, insertion %.1f to %.1f ps, skew %.1f ps, slew up to %.1f ps" $count \
        [dict size $tree_buffers] $minimum $maximum [expr {$maximum - $minimum}] $slew_max]
    if {$deepest <= 0} {
        puts "FAIL clock $clock_name $corner: no clock tree, every sink hangs on the port or its clock gates ($figure)"
        incr failures
    } elseif {$unreached} {
        puts "FAIL clock $clock_name $corner: $unreached sinks do not trace back to the port ($figure)"
        incr failures
    } else {
        puts "PASS clock $clock_name $corner: $figure"
    }
}

# ANNOTATION
# Every driver on the trees must have its wires in the SPEF. A driver that
# the SPEF leaves out is timed with its pin loads alone.
if {$routed} {
    with_output_to_variable annotation_report {report_parasitic_annotation -report_unannotated}
    set unannotated [dict create]
    set reported -1
    foreach line [split $annotation_report "\n"] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set reported $count
        } elseif {$line ne "" && ![string match "Found *" $line]} {
            dict set unannotated [string map {\\ ""} $line] 1
        }
    }
    if {$reported != [dict size $unannotated]} {
        puts "FAIL clock parasitics $corner: the annotation report of $spef_file could not be read"
        incr failures
    } else {
        set drivers 0
        set missing {}
        dict for {net depth} $depth_of_net {
            if {$depth < 0} {
                continue
            }
            set names {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend names [$bterm getName]
            }
            foreach name $names {
                incr drivers
                if {[dict exists $unannotated $name]} {
                    lappend missing $name
                }
            }
        }
        if {[llength $missing]} {
            puts "FAIL clock parasitics $corner: [llength $missing] of $drivers tree drivers have no wires in $spef_file\
                (first [lindex $missing 0])"
            incr failures
        } else {
            puts "PASS clock parasitics $corner: all $drivers tree drivers annotated from $spef_file"
        }
    }
} else {
    puts "PASS clock parasitics $corner: estimated from placement, $env(CHECK_DB) has no routing"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set square_um [expr {double([$block getDbUnitsPerMicron]) ** 2}]
if {$corner eq "slow"} {
    puts [format "PASS utilization: %.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2, fill and decap left out)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $square_um}] \
        [expr {$macro_area / $square_um}] [expr {$core_area / $square_um}]]
}

# TABLE
puts ""
puts "Clock tree at the $corner corner, $parasitics, times in ps"
puts [format "%-7s %-5s %6s %7s %6s %8s %8s %8s %7s %8s %8s" clock corner sinks buffers levels \
    "min" "mean" "max" skew "slew" "slew max"]
foreach row $rows {
    puts $row
}
if {$failures} {
    exit 1
}

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir lib.tcl]
if {[info exists env(FLOORPLAN_SETTINGS)]} {
    source $env(FLOORPLAN_SETTINGS)
} else {
    source [file join $flow_dir settings.tcl]
}
# TARGETS
set target_utilization 0.48
set utilization_tolerance 0.005
set target_aspect_ratio 1.6
set aspect_tolerance 0.01
set target_chain_count 8
set signal_layers {M2 M3 M4 M5 M6 M7}
set top_layer M7
set interface_edges {link_ west credit_ west cbus_ north alloc_ east xbar_ east}
set data_memory sram2p_256x64
set sideband_memory sram2p_256x32
set route_table fakeram7_256x32
set track_share_limit 0.25

set results {}
proc check {name script} {
    global results
    if {[catch {uplevel 1 $script} detail]} {
        lappend results [list FAIL $name $detail]
    } else {
        lappend results [list PASS $name $detail]
    }
}

proc um {value} {
    return [format %.2f [to_um $value]]
}

# SETTINGS
check "settings hold the targets" {
    set faults {}
    if {abs($core_utilization - $target_utilization) > 1e-6} {
        lappend faults "utilization $core_utilization"
    }
    if {abs($core_aspect_ratio - $target_aspect_ratio) > 1e-6} {
        lappend faults "aspect ratio $core_aspect_ratio"
    }
    if {$scan_chain_count != $target_chain_count} {
        lappend faults "$scan_chain_count chains"
    }
    if {$min_routing_layer ne [lindex $signal_layers 0] || $max_routing_layer ne [lindex $signal_layers end]} {
        lappend faults "routing layers $min_routing_layer to $max_routing_layer"
    }
    foreach {prefix edge} $interface_edges {
        if {![dict exists $port_edges $prefix*] || [dict get $port_edges $prefix*] ne $edge} {
            lappend faults "$prefix pins not set to the $edge edge"
        }
    }
    if {[llength $faults]} {
        error [join $faults "; "]
    }
    format "utilization %.2f, aspect %.2f, %d chains, %s to %s" $core_utilization $core_aspect_ratio \
        $scan_chain_count $min_routing_layer $max_routing_layer
}

# OUTLINE
# The core was sized at 48% from the cells and memories of the RTL freeze and
# is kept since, so the target is judged on that area. Changes after the
# freeze move the utilization at the floorplan, which is reported.
read_db $env(FLOORPLAN_DB)
check "utilization at the floorplan" {
    set floorplan_core [[ord::get_db_block] getCoreArea]
    set core_width [to_um [$floorplan_core dx]]
    set core_height [to_um [$floorplan_core dy]]
    lassign $frozen_core frozen_width frozen_height
    if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
        error [format "core %.3f x %.3f um, not the frozen %.3f x %.3f um" \
            $core_width $core_height $frozen_width $frozen_height]
    }
    set frozen_utilization [expr {$frozen_area / ($core_width * $core_height)}]
    if {abs($frozen_utilization - $target_utilization) > $utilization_tolerance} {
        error [format "%.2f%% at the freeze, not %.0f%%" [expr {100 * $frozen_utilization}] \
            [expr {100 * $target_utilization}]]
    }
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    format "%.2f%% at the freeze (%.1f um2), %.2f%% now (%.1f um2 of cells and memories)" \
        [expr {100 * $frozen_utilization}] $frozen_area [expr {100 * $area / ($core_width * $core_height)}] $area
}
ord::clear
read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]

check "core aspect ratio" {
    set ratio [expr {$core_height / $core_width}]
    if {abs($ratio - $target_aspect_ratio) > $aspect_tolerance} {
        error [format "%.3f, not %.1f" $ratio $target_aspect_ratio]
    }
    format "%.3f (core %.3f x %.3f um)" $ratio $core_width $core_height
}

# KEEP-OUTS
# Every macro carries a halo, and no row or standard cell reaches into it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check "keep-outs round macros" {
    set faults {}
    set smallest ""
    foreach macro $macros {
        set halo [$macro getHalo]
        if {$halo eq "NULL"} {
            lappend faults "[$macro getName] has no halo"
            continue
        }
        set margin [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        if {$margin <= 0} {
            lappend faults "[$macro getName] has an empty halo"
            continue
        }
        set smallest [expr {$smallest eq "" ? $margin : min($smallest, $margin)}]
        set box [$macro getBBox]
        set left [expr {[$box xMin] - [$halo xMin]}]
        set bottom [expr {[$box yMin] - [$halo yMin]}]
        set right [expr {[$box xMax] + [$halo xMax]}]
        set top [expr {[$box yMax] + [$halo yMax]}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
                lappend faults "row [$row getName] reaches into the halo of [$macro getName]"
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set cell_box [$inst getBBox]
            if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
                lappend faults "[$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] faults, such as [join [lrange $faults 0 2] {; }]"
    }
    format "%d macros, halos of %s um or more" [llength $macros] [um $smallest]
}

# PINS
check "pin edges by prefix" {
    set faults {}
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        foreach {prefix edge} $interface_edges {
            if {[string match $prefix* [$bterm getName]]} {
                set found [pin_edge $bterm]
                if {$found ne $edge} {
                    lappend faults "[$bterm getName] on '$found'"
                }
                dict incr counts $prefix
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] pins off their edge, such as [join [lrange $faults 0 3] {; }]"
    }
    set counts
}

set data_memories [instances_of $data_memory]
check "output word beside its memory" {
    if {[llength $data_memories] != 4} {
        error "[llength $data_memories] data memories"
    }
    set faults {}
    for {set bit 0} {$bit < 256} {incr bit} {
        set bterm [$block findBTerm "xbar_data\[$bit\]"]
        if {$bterm eq "NULL"} {
            error "no port xbar_data\[$bit\]"
        }
        set memory_box [[lindex $data_memories [expr {$bit / 64}]] getBBox]
        set pin_box [$bterm getBBox]
        set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$middle < [$memory_box yMin] || $middle > [$memory_box yMax]} {
            lappend faults "xbar_data\[$bit\]"
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] bits lie beside another memory, such as [lrange $faults 0 3]"
    }
    format "256 bits, memory d beside bits 64d+63:64d"
}

# MACROS
# A macro's pins face east when every signal pin lies on its east edge.
proc pins_face_east {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getBBox] xMax] != [$box xMax]} {
            return 0
        }
    }
    return 1
}

check "data memory column" {
    set orientations [lsort -unique [lmap memory $data_memories {$memory getOrient}]]
    if {[llength $orientations] != 1} {
        error "orientations differ: $orientations"
    }
    set faults {}
    set east_third [expr {[$core xMin] + 2 * [$core dx] / 3}]
    set columns [lsort -unique -integer [lmap memory $data_memories {[$memory getBBox] xMin}]]
    foreach memory $data_memories {
        if {![pins_face_east $memory]} {
            lappend faults "[$memory getName] has pins off its east edge"
        }
        if {[[$memory getBBox] xMin] < $east_third} {
            lappend faults "[$memory getName] is west of the east third"
        }
    }
    if {[llength $columns] == 2} {
        foreach column $columns {
            set count [llength [lsearch -all [lmap memory $data_memories {[$memory getBBox] xMin}] $column]]
            if {$count != 2} {
                lappend faults "a split column holds $count and [expr {4 - $count}]"
            }
        }
    } elseif {[llength $columns] != 1} {
        lappend faults "the memories stand in [llength $columns] columns"
    }
    if {[llength $faults]} {
        error [join $faults "; "]
    }
    format "%d column(s) at x %s um, orientation %s, pins east" [llength $columns] \
        [join [lmap x $columns {um $x}] ", "] $orientations
}

check "sideband memory beside the column" {
    set sideband [instances_of $sideband_memory]
    if {[llength $sideband] != 1} {
        error "[llength $sideband] sideband memories"
    }
    set box [[lindex $sideband 0] getBBox]
    set column_left [tcl::mathfunc::min {*}[lmap memory $data_memories {[$memory getBBox] xMin}]]
    set gap [expr {$column_left - [$box xMax]}]
    if {![pins_face_east [lindex $sideband 0]]} {
        error "its pins are off its east edge"
    }
    if {$gap <= 0 || [to_um $gap] > $pin_channel + 2 * $macro_halo} {
        error "[um $gap] um from the column"
    }
    format "pins east, %s um west of the column" [um $gap]
}

check "route tables in the north half" {
    set tables [instances_of $route_table]
    if {[llength $tables] != 3} {
        error "[llength $tables] route tables"
    }
    set middle [expr {[$core yMin] + [$core dy] / 2}]
    foreach table $tables {
        if {[[$table getBBox] yMin] < $middle} {
            error "[$table getName] reaches below the middle of the core"
        }
        if {![pins_face_east $table]} {
            error "[$table getName] has its pins away from the logic east of it"
        }
    }
    format "3 tables, pins east, lowest edge at %s um" [um [tcl::mathfunc::min {*}[lmap table $tables {[$table getBBox] yMin}]]]
}

# SCAN CHAINS
# Chains are traced from each scan input through the SI pins, across any
# buffers that repair put on the way, to a scan output.
proc scan_inputs_reached {net {depth 0}} {
    set reached {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend reached $iterm
            continue
        }
        set inst [$iterm getInst]
        if {$depth < 16 && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend reached {*}[scan_inputs_reached [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $reached
}

proc scan_outputs_reached {net {depth 0}} {
    set reached [lmap bterm [$net getBTerms] {$bterm getName}]
    if {$depth < 16} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend reached {*}[scan_outputs_reached [$output getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [lsearch -all -inline -glob $reached scan_out*]
}

# Spare registers have scan pins but stay off the chains until a change
# takes them into use.
check "eight chains split by domain" {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [is_register $inst] && ![is_spare $inst]} {
            lappend scan_flops $inst
        }
    }
    set flops_by_domain [dict create]
    foreach inst $scan_flops {
        dict lappend flops_by_domain [register_domain $inst] $inst
    }
    set faults {}
    set on_chain [dict create]
    set chains_by_domain [dict create]
    set lengths {}
    for {set chain 0} {$chain < $target_chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan_in\[$chain\] drives nothing"
        }
        set net [$bterm getNet]
        set domains {}
        set length 0
        set last ""
        while {1} {
            set next [scan_inputs_reached $net]
            if {[llength $next] == 0} {
                break
            }
            if {[llength $next] > 1} {
                error "chain $chain forks after [$last getName]"
            }
            set last [[lindex $next 0] getInst]
            if {[dict exists $on_chain $last]} {
                error "[$last getName] is on two chains or a loop"
            }
            dict set on_chain $last $chain
            lappend domains [register_domain $last]
            incr length
            set net [[$last findITerm QN] getNet]
        }
        set ends [scan_outputs_reached $net]
        if {$ends ne [list "scan_out\[$chain\]"]} {
            lappend faults "chain $chain ends at '[join $ends]', not scan_out\[$chain\]"
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] != 1} {
            lappend faults "chain $chain mixes $domains"
        }
        if {$last ne "" && [is_crossing_receiver $last]} {
            lappend faults "chain $chain ends on a crossing receiver, [$last getName]"
        }
        dict incr chains_by_domain [lindex $domains 0]
        lappend lengths "$chain:[lindex $domains 0]:$length"
    }
    if {[dict size $on_chain] != [llength $scan_flops]} {
        lappend faults "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
    }
    dict for {domain flops} $flops_by_domain {
        set share [expr {double($target_chain_count) * [llength $flops] / [llength $scan_flops]}]
        set count [expr {[dict exists $chains_by_domain $domain] ? [dict get $chains_by_domain $domain] : 0}]
        if {$count < 1 || abs($count - $share) >= 1} {
            lappend faults "$domain has $count chains for [llength $flops] flops"
        }
    }
    if {[llength $faults]} {
        error [join $faults "; "]
    }
    join $lengths " "
}

# LAYERS
check "routing layers M2 to M7, nothing above M7" {
    set routing {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing [$layer getName]
        }
    }
    if {[lindex $routing end] ne $top_layer} {
        error "the technology routes up to [lindex $routing end]"
    }
    set faults {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $signal_layers} {
                    lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] ni [concat M1 $signal_layers]} {
                    lappend faults "[$net getName] wire on [[$wire getTechLayer] getName]"
                }
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] shapes off the stack, such as [join [lrange $faults 0 2] {; }]"
    }
    format "technology routes %s, every pin and supply wire on %s or below" [join $routing " "] $top_layer
}

check "grid track share on M6 and M7" {
    set shares {}
    foreach layer_name {M6 M7} {
        set share [lindex [grid_track_share $layer_name] 0]
        if {$share > $track_share_limit} {
            error [format "%s %.1f%%" $layer_name [expr {100 * $share}]]
        }
        lappend shares [format "%s %.1f%%" $layer_name [expr {100 * $share}]]
    }
    join $shares ", "
}

# VERDICT
set failures 0
foreach result $results {
    lassign $result verdict name detail
    puts [format "%-4s %-40s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
if {$failures} {
    error "$failures of [llength $results] floorplan checks failed"
}
puts "check_floorplan: all [llength $results] checks passed"

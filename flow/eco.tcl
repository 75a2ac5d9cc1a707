set two_corners 1
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# WHAT IS LEFT
# The stages before timed the wires by estimate, so the extracted wires can
# show faults that those estimates hid. The finish stage's extraction is
# read rather than made again here, because extraction drops the router's
# patches from the database that this stage writes.
read_wires final
set left [timing_faults $eco_hold_margin]
dict set left link_hold_inputs [link_hold_short $link_hold_inputs $link_hold_margin]
dict for {name count} $left {
    figure eco_${name}_before $count
}

set trimmed [llength [memory_hold_trim_candidates $memory_hold_trim_threshold $memory_hold_trim_setup_guard]]
figure eco_memory_hold_candidates $trimmed
if {[tcl::mathop::+ {*}[dict values $left]] == 0 && !$trimmed} {
    puts "eco: nothing is left to repair, so the database is written as it came"
} else {
    # CELLS AS THEY STAND
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # REPAIR
    # Only what fails is repaired, so that cells that meet their limits keep
    # their wires.
    remove_fillers
    keep_scan_enable_tree
    global_route -start_incremental
    set rejoined [trim_memory_hold_buffers $memory_hold_trim_threshold $memory_hold_trim_setup_guard]
    if {[dict get $left slew_pins] || [dict get $left capacitance_pins]} {
        repair_electrical
    }
    if {[dict get $left setup_endpoints]} {
        repair_timing -setup -setup_margin 0
    }

    # Hold is judged again after the repairs above, because a slew repair
    # that sizes up a weak delay cell speeds its path up.
    if {[dict get [timing_faults $eco_hold_margin] hold_endpoints]} {
        repair_hold $eco_hold_margin
    }
    if {[link_hold_short $link_hold_inputs $link_hold_margin]} {
        figure eco_link_hold_cells_lengthened [lengthen_link_hold $link_hold_inputs $link_hold_margin]
    }

    # Cells that the repair left as they were are locked for the legalizer,
    # so that only new and resized cells move.
    set unchanged {}
    foreach inst [$block getInsts] {
        if {[dict exists $before $inst]
            && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net on a new, resized or moved cell are routed
    # again.
    set changed 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $before $inst]
            && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched $net 1
            }
        }
    }
    foreach net $rejoined {
        dict set touched $net 1
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    figure eco_cells_changed $changed
    figure eco_nets_rerouted [dict size $touched]
    global_route -end_incremental -congestion_report_file [file join $reports congestion_eco.rpt]

    set violations_report [file join $reports eco_drc.rpt]
    detailed_route -output_drc $violations_report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    set violations [router_violations $violations_report]
    figure router_violations $violations
    if {$violations} {
        error "the ECO route left $violations violations, listed in $violations_report"
    }

    # FILL
    filler_placement $filler_cells
    global_connect
}

# CHECKS
check_placement -verbose
check_rows_filled
check_supplies 1
check_macros
check_layers_used

# OUTPUTS
write_stage eco 1
write_verilog -remove_cells [concat $tap_master $filler_cells] [file join $build_dir eco.v]

# REPORTS
extract_wires eco
report_stage_figures
dict for {name count} [timing_faults $eco_hold_margin] {
    figure eco_${name}_after $count
}
figure eco_link_hold_inputs_after [link_hold_short $link_hold_inputs $link_hold_margin]
figure link_hold_worst_ps [format %.1f [link_hold_worst $link_hold_inputs]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

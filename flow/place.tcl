source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Incremental, so that the chains and the scan enable tree settle in.
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow $placement_keeps_buffers -incremental

# ELECTRICAL REPAIR
# The scan enable tree was sized at stitching and is left as it stands.
estimate_parasitics -placement
keep_scan_enable_tree
repair_electrical
detailed_placement

# TIMING REPAIR AT SS
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin
detailed_placement
optimize_mirroring

# CHECKS
check_placement -verbose
check_supplies 1
check_macros
check_constraints

# REPORTS
estimate_parasitics -placement
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
figure placed_instances [llength [$block getInsts]]
figure placed_utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ([to_um [$core dx]] * [to_um [$core dy]])}]]
figure setup_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Static drop with the timer's default activity, the memories' Liberty power
# and the resistances of the layer RC file, fed at the supply pins alone. It
# is an estimate only: the sign-off drop takes the workload's activity.
foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
    utl::teeStringBegin
    analyze_power_grid -net $net_name
    set drop_report [utl::teeStringEnd]
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $drop_report -> drop]} {
        error "no drop figure in the report of $net_name"
    }
    figure ${net_name}_drop_estimate_pct $drop
}

# Where the receive domain landed, against the strip planned for it.
set receive_box {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [register_domain $inst] eq "rx_clk"} {
        lassign [$inst getLocation] x y
        if {![llength $receive_box]} {
            set receive_box [list $x $y $x $y]
        }
        lassign $receive_box left bottom right top
        set receive_box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
    }
}
figure receive_registers_um [join [lmap value $receive_box {format %.1f [to_um $value]}] " "]

# OUTPUTS
write_stage place 1
write_verilog -remove_cells [list $tap_master] [file join $build_dir place.v]

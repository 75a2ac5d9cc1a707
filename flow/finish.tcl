set two_corners 1
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
check_rows_filled
check_supplies 1
check_macros

# OUTPUTS
# They are written before extraction, which drops the router's patches.
write_stage final 1
write_verilog -remove_cells [concat $tap_master $filler_cells] [file join $build_dir final.v]

# PARASITICS
extract_wires final

# REPORTS
report_stage_figures
report_clock_skew -digits 1
foreach clock {clk rx_clk} {
    foreach corner {slow fast} {
        figure ${clock}_insertion_${corner}_ps [format %.1f [mean_clock_arrival $clock $corner]]
    }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]

# Static drop at the slow corner with the timer's default activity and the
# memories at the power that the sign-off limits give them. It is an
# estimate: the sign-off drop runs at the typical corner with the workload's
# activity.
foreach {master milliwatts} [memory_power $env(SIGNOFF_LIMITS)] {
    foreach inst [instances_of $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}] -corner slow
    }
}
foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}] -corner slow
    utl::teeStringBegin
    analyze_power_grid -net $net_name -corner slow
    set drop_report [utl::teeStringEnd]
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $drop_report -> drop]} {
        error "no drop figure in the report of $net_name"
    }
    figure ${net_name}_drop_estimate_pct $drop
}


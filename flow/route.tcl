set two_corners 1
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# GLOBAL ROUTE
# Any overflow left in the congestion table stops the stage before detailed
# routing, and the congestion report shows where it lies. The adjustments
# hold tracks back for detailed routing. A route that overfills only a few
# gcell edges against those reserves is tried again with each reserve
# lowered by 0.05, and once more by 0.10, so that single tracks over in one
# or two gcells do not stop a layout whose map is otherwise clear. The
# detailed router's own check then judges those gcells.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set overflow 0
set retry_overflow_limit 10    ;# tracks
foreach relief {0.0 0.05 0.10} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer [expr {max(0.0, $routing_layer_adjustment - $relief)}]
    set_global_routing_layer_adjustment M2 [expr {max(0.0, $m2_layer_adjustment - $relief)}]
    set_global_routing_layer_adjustment M3 [expr {max(0.0, $m3_layer_adjustment - $relief)}]
    set_global_routing_layer_adjustment M6 [expr {max(0.0, $grid_layer_adjustment - $relief)}]
    set_global_routing_layer_adjustment M7 [expr {max(0.0, $grid_layer_adjustment - $relief)}]
    utl::teeStringBegin
    global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
    set overflow [global_route_overflow [utl::teeStringEnd]]
    if {!$overflow || $overflow > $retry_overflow_limit} {
        break
    }
}
figure global_route_overflow $overflow
figure global_route_relief $relief
if {$overflow} {
    error "the global route left $overflow tracks of overflow, listed in [file join $reports congestion.rpt]"
}

# REPAIR ON GLOBAL ROUTES
# Hold is left to the ECO stage on the extracted wires. Repaired here on the
# global routes' estimate, it added some 700 buffers, and the paths it
# touched then met hold with 10 to 30 ps to spare.
estimate_parasitics -global_routing
report_stage_figures
set before_repair [llength [$block getInsts]]
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_slack_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]
figure repair_cells_added [expr {[llength [$block getInsts]] - $before_repair}]
estimate_parasitics -global_routing
report_stage_figures

# DETAILED ROUTE
set violations_report [file join $reports route_drc.rpt]
detailed_route -output_drc $violations_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [router_violations $violations_report]
figure router_violations $violations
if {$violations} {
    error "detailed routing left $violations violations, listed in $violations_report"
}

# CHECKS
set antenna_violations [check_antennas -report_file [file join $reports antenna.rpt]]
figure antenna_violations $antenna_violations
if {$antenna_violations} {
    error "$antenna_violations nets break the antenna rules"
}
check_layers_used
check_placement -verbose
check_macros

# OUTPUTS
write_stage route

# Times a routed netlist with its SPEF at the slow corner in functional
# mode, with the constraints that it is given, and writes the setup slack,
# the failing endpoints by unit and the worst paths. The flow's own
# parameters: a layout timed at another grade's core period shows what that
# grade's closing must fix. This is the project's timer, not sign-off.
#
# Environment: PLATFORM_DIR, MEMORY_LIBS, MEMORY_LEFS, NETLIST, SPEF, SDC,
# OUTPUT, PATHS (the number of worst paths to write).
source [file join $env(PLATFORM_DIR) platform.tcl]

foreach lib [concat $platform_libs(SS) $platform_macro_libs $env(MEMORY_LIBS)] {
    read_liberty $lib
}
read_lef $platform_tech_lef
read_lef $platform_cell_lef
foreach lef [concat $platform_macro_lefs $env(MEMORY_LEFS)] {
    read_lef $lef
}
read_verilog $env(NETLIST)
link_design iport
read_spef $env(SPEF)
set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# The unit of an endpoint: its instance's first two levels of hierarchy
# under the top, or one where the unit sits at the top.
proc unit_of {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    set parts [split $name .]
    if {[llength $parts] <= 1} {
        return top
    }
    if {[lindex $parts 0] in {u_buffer u_route} && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

set output [open $env(OUTPUT) w]
set period [get_property [get_clocks clk] period]
puts $output [format "clock clk period %.1f ps" $period]
puts $output [format "setup worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $output [format "setup total negative slack %.1f ns" [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]]

set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts $output "setup failing endpoints [llength $failing]"
set count [dict create]
set worst [dict create]
foreach path $failing {
    set unit [unit_of [get_property $path endpoint]]
    dict incr count $unit
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
foreach unit [lsort -command {apply {{a b} {upvar count count; expr {[dict get $count $b] - [dict get $count $a]}}}} [dict keys $count]] {
    puts $output [format "unit %-28s failing %5d worst %7.1f ps" $unit [dict get $count $unit] [dict get $worst $unit]]
}

# WORST PATHS
# One path an endpoint, worst first, with the start and the end.
set shown 0
foreach path $failing {
    if {$shown >= $env(PATHS)} {
        break
    }
    incr shown
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set points [llength [get_property $path points]]
    puts $output [format "path %7.1f ps  %s -> %s (%d points)" [get_property $path slack] $start $end $points]
}
close $output
puts "grade_timing: wrote $env(OUTPUT)"

set corner $env(TIMING_CORNER)
source [file join $env(PLATFORM_DIR) platform.tcl]
source $env(INTERFACES)

# VIEWS
# The netlist and SPEF of the hand-off, timed flat at one corner with the
# memories' typical views. The abstracts are read only so that the memories
# are known as macros and left out of the mean clock arrival.
foreach lib [concat $platform_libs($corner) $platform_macro_libs $env(MEMORY_LIBS)] {
    read_liberty $lib
}
read_lef $platform_tech_lef
read_lef $platform_cell_lef
foreach lef [concat $platform_macro_lefs $env(MEMORY_LEFS)] {
    read_lef $lef
}
read_verilog $env(NETLIST)
link_design $env(DESIGN)
read_spef $env(SPEF)

# The functional constraints as sign-off reads them, driving cells included.
set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
# The port budgets count from the register that the constraints chose for
# each clock. Its late arrival starts setup paths and its early one hold.
set output [open $env(OUTPUT) w]
file delete $env(OUTPUT).paths
puts $output "corner $corner"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock_name pin_name
    set pin $::clock_arrival::chosen($key)
    puts $output [format "clock %s reference %s late %.2f early %.2f mean %.2f" $clock_name $pin_name \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [mean_clock_arrival $clock_name]]
}

# WORST SLACK PER INTERFACE
proc worst_end {ports direction delay} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 10 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 10 -sort_by_slack]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

set failures 0
foreach {name pattern direction budget} $interfaces {
    set ports [get_ports -quiet $pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    if {![llength $ports]} {
        puts "FAIL flat $name $direction: no port matches $pattern"
        incr failures
        continue
    }
    set line [format "interface %s %s ports %d" $name $direction [llength $ports]]
    foreach delay {max min} check {setup hold} {
        set end [worst_end $ports $direction $delay]
        if {$end eq ""} {
            puts "FAIL flat $name $direction: no timed $check path"
            incr failures
            set line ""
            break
        }
        append line [format " %s %.2f clock %s at %s" $check [get_property $end slack] \
            [get_name [$end target_clk]] [get_full_name [$end pin]]]

        # The report frees the path ends found above, so it comes last.
        if {$direction eq "in"} {
            report_checks -from $ports -path_delay $delay -format full_clock_expanded -digits 2 >> $env(OUTPUT).paths
        } else {
            report_checks -to $ports -path_delay $delay -format full_clock_expanded -digits 2 >> $env(OUTPUT).paths
        }
    }
    if {$line ne ""} {
        puts $output $line
        puts $line
    }
}
close $output
if {$failures} {
    exit 1
}

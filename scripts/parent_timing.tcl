set corner $env(TIMING_CORNER)
source [file join $env(PLATFORM_DIR) platform.tcl]
source $env(INTERFACES)

# VIEWS
# One corner a session: the kit's cells and the block's timing model of
# that corner, and the abstract for placement.
foreach lib $platform_libs($corner) {
    read_liberty $lib
}
read_liberty $env(MODEL)
read_lef $platform_tech_lef
read_lef $platform_cell_lef
read_lef $env(ABSTRACT)
read_verilog $env(PARENT)
link_design $env(DESIGN)_pair

# PLACEMENT
# Two copies side by side in R0, with their origins on the grid that keeps
# their rows, sites and tracks on the parent's.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $env(DESIGN)]
set block_width [expr {double([$master getWidth]) / [$block getDbUnitsPerMicron]}]
set block_height [expr {double([$master getHeight]) / [$block getDbUnitsPerMicron]}]
set origin_x 1.728
set origin_y 8.64
set gap [expr {ceil(20.0 / $origin_x) * $origin_x}]
set die_width [expr {2 * $block_width + $gap + 4 * $origin_x}]
set die_height [expr {$block_height + 4 * $origin_y}]
set core_margin 2.16
initialize_floorplan -site $platform_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set x [expr {2 * $origin_x}]
foreach name $parent_instances {
    place_macro -macro_name $name -location [list $x $origin_y] -orientation R0 -exact
    set x [expr {ceil(($x + $block_width + $gap) / $origin_x) * $origin_x}]
}
set boxes {}
foreach name $parent_instances {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "FAIL parent $corner: $name is [$inst getPlacementStatus] in [$inst getOrient]"
        exit 1
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            puts "FAIL parent $corner: the copies overlap"
            exit 1
        }
    }
    lappend boxes $box
    puts [format "parent: %s at %.3f %.3f, %.3f x %.3f um" $name [expr {[$box xMin] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}] [expr {([$box xMax] - [$box xMin]) / 1000.0}] [expr {([$box yMax] - [$box yMin]) / 1000.0}]]
}

# CLOCKS
# The clocks propagate, so that the timer takes the model's arcs, which hold
# the block's own tree, as they stand. With an ideal clock it would take the
# model's clock tree delay off them. The registers outside get the latencies
# set below instead of a tree.
set core_clock_pins [lmap name $parent_instances {string cat $name _clk}]
set link_clock_pins [lmap name $parent_instances {string cat $name _rx_clk}]
create_clock -name clk -period [dict get $clock_periods clk] [get_ports [concat clk $core_clock_pins]]
create_clock -name rx_clk -period [dict get $clock_periods rx_clk] [get_ports [concat rx_clk $link_clock_pins]]
set_clock_uncertainty -setup 30 [get_clocks {clk rx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk rx_clk}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_false_path -from [get_ports {rst_n rx_rst_n}]
set_propagated_clock [all_clocks]

# The copies' clock pins are driven as the block's constraints drive its
# clock ports, so that the model's clock tree sees the same edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports [concat $core_clock_pins $link_clock_pins]]

# The models' setup and hold arcs carry the block's 5% of on-chip
# variation, but their clock-to-output arcs do not, which left every output
# 8 to 40 ps better here than in flat timing. The block's delay arcs are
# therefore derated as the integration notes ask of the top. The registers
# outside get no derate, since their latencies place them in time.
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */$env(DESIGN)]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */$env(DESIGN)]

# A first timing run builds the graph that the pin arrivals below are read from.
report_worst_slack -max -digits 2

# The reference register of each clock in the block's flat timing, late and early.
set flat [open $env(FLAT) r]
while {[gets $flat line] >= 0} {
    if {[regexp {^clock (\S+) reference \S+ late (\S+) early (\S+)} $line -> clock_name late early]} {
        set reference($clock_name,late) $late
        set reference($clock_name,early) $early
    }
}
close $flat

# INTERFACE REGISTERS
# Inputs: a launch flop and its driving cell, the budget's BUFx4. Outputs: a
# capture flop behind a net of the budget's 10 fF.
set instance [lindex $parent_instances 0]
set sides {}
foreach {name pattern direction budget} $interfaces {
    if {![info exists reference([dict get $interface_clocks $name],late)]} {
        puts "FAIL parent $name $direction $corner: the flat timing gives no reference for [dict get $interface_clocks $name]"
        exit 1
    }
    set flops {}
    foreach pin [get_pins -quiet $instance/$pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"] {
        set bit [string map {[ _ ] {}} [get_name $pin]]
        set role [expr {$direction eq "in" ? "launch" : "capture"}]
        set flop [get_cells -quiet ${role}_${instance}_$bit]
        if {![llength $flop]} {
            puts "FAIL parent $name $direction $corner: [get_full_name $pin] has no register outside"
            exit 1
        }
        lappend flops [list $pin $flop]
        if {$direction eq "out"} {
            set_load -subtract_pin_load 10 [get_nets -of_objects $pin]
        }
    }
    if {![llength $flops]} {
        puts "FAIL parent $name $direction $corner: no pin of $instance matches $pattern"
        exit 1
    }
    dict set sides "$name $direction" $flops
}

# The worst path end's slack, check margin, clock and pin, or nothing. The
# values are taken at once, because the next search frees the path ends.
proc worst_end {args} {
    set worst {}
    foreach end [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {![llength $worst] || $slack < [dict get $worst slack]} {
            set worst [dict create slack $slack margin [sta::time_sta_ui [$end margin]] \
                clock [get_name [$end target_clk]] pin [get_full_name [$end pin]]]
        }
    }
    return $worst
}

# BUDGETS SPENT OUTSIDE
# The flat timing counts a port budget from the reference register's late
# arrival on a setup path and from its early arrival on a hold path, for
# inputs and outputs alike. Inputs: the launch flop's latency is set so that
# the block pin, behind the driving cell, changes exactly the budget after
# that arrival. Outputs: the capture flop's latency is set so that its own
# setup and hold times leave the pin exactly the budget before that arrival
# for setup, and no time after it for hold.
foreach {name pattern direction budget} $interfaces {
    set clock_name [dict get $interface_clocks $name]
    set late $reference($clock_name,late)
    set early $reference($clock_name,early)
    foreach entry [dict get $sides "$name $direction"] {
        lassign $entry pin flop
        set clock_pin [get_pins -of_objects $flop -filter "direction == input && is_clock == 1"]
        if {$direction eq "in"} {
            set latest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set earliest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
            set_clock_latency -max [expr {$late + $budget - $latest}] $clock_pin
            set_clock_latency -min [expr {$early - $earliest}] $clock_pin
        } else {
            set data_pin [get_pins -of_objects $flop -filter "direction == input && is_clock == 0"]
            set setup [worst_end -to $data_pin -path_delay max]
            set hold [worst_end -to $data_pin -path_delay min]
            if {![llength $setup] || ![llength $hold]} {
                puts "FAIL parent $name $direction $corner: [get_full_name $data_pin] is not timed"
                exit 1
            }
            set_clock_latency -min [expr {$late - $budget + [dict get $setup margin]}] $clock_pin
            set_clock_latency -max [expr {$early - [dict get $hold margin]}] $clock_pin
        }
    }
}

# SLACK PER INTERFACE
set output [open $env(OUTPUT) w]
puts $output "corner $corner"
set failures 0
foreach {name pattern direction budget} $interfaces {
    set pins [lmap entry [dict get $sides "$name $direction"] {lindex $entry 0}]
    set line [format "interface %s %s ports %d" $name $direction [llength $pins]]
    foreach delay {max min} check {setup hold} {
        if {$direction eq "in"} {
            set end [worst_end -to $pins -path_delay $delay]
        } else {
            set end [worst_end -through $pins -path_delay $delay]
        }
        if {![llength $end]} {
            puts "FAIL parent $name $direction $corner: no timed $check path"
            incr failures
            set line ""
            break
        }
        append line [format " %s %.2f clock %s at %s" $check [dict get $end slack] [dict get $end clock] \
            [dict get $end pin]]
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

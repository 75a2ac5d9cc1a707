set two_corners 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net for the build
# and join the register tree after it.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm $memory_clock_pin]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "[$inst getName] has no connected pin $memory_clock_pin"
    }
    lappend memory_clocks $clock_pin [$clock_pin getNet]
    $clock_pin disconnect
}

# CLOCK TREES
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$env(TREE_OPTIONS)

# MEMORIES ON THE REGISTER TREE
# Each memory is clocked from the ungated leaf of its own clock whose driver
# stands nearest its clock pin, taken up the tree through as many buffers as
# the settings ask. The earlier edge spares hold buffers on the memory
# inputs, which need 55 ps of hold with the derate, and gives the read data
# that time back. Only buffers are climbed, since an inverter would turn the
# edge over.
#
# A memory's clock pin and its wire load the net above the leaf, and with
# it every leaf below. Three route tables on one such net slowed a leaf of
# the credit bus registers by 35 ps and broke the port skew, so each net
# takes one memory at most. Keeping the memories off every net above a port
# register's leaf as well put them later in the tree and cost some 370 hold
# buffers more (runs/spares-1.rst).
proc memory_clock_parent {net} {
    global memory_clock_advance
    for {set level 0} {$level < $memory_clock_advance} {incr level} {
        set buffer [[net_driver $net] getInst]
        if {![is_buffer $buffer] || ![string match BUF* [[$buffer getMaster] getName]]} {
            break
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list $net $level]
}
set memory_parents_taken [dict create]
foreach {clock_pin clock_net} $memory_clocks {
    lassign [buffer_tree $clock_net] nets
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach net $nets {
        set driver [net_driver $net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
                break
            }
        }
        if {!$leaf || $driver eq "NULL"} {
            continue
        }
        set parent [lindex [memory_clock_parent $net] 0]
        if {[dict exists $memory_parents_taken $parent]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of [$clock_net getName] for [[$clock_pin getInst] getName]"
    }
    lassign [memory_clock_parent $nearest] nearest level
    dict set memory_parents_taken $nearest 1
    $clock_pin connect $nearest
    puts [format "memory %-52s on %-24s %d levels above the leaves" [[$clock_pin getInst] getName] \
        [$nearest getName] $level]

    # The memory's clock must reach its port through buffers and an even
    # number of inverters, with no clock gate on the way.
    set net $nearest
    set inversions 0
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            error "the clock of [[$clock_pin getInst] getName] passes [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]"
        }
        incr inversions [string match INV* [[[$driver getInst] getMaster] getName]]
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    if {$inversions % 2} {
        error "the clock of [[$clock_pin getInst] getName] is inverted"
    }
}

# SCAN CHAINS IN TREE ORDER
# The chains were stitched by location before the tree existed, so many
# neighbours hang on different branches and see the branches' skew with
# little common path to take back in shift. Each domain's flops are now
# walked through its tree depth first, and at each net the nearest branch or
# flop comes next, so that neighbours share a leaf wherever they can and a
# link between leaves stays within the branch above them. The walk is then
# cut into the domain's chains, of equal length.
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [is_register $inst] && ![is_spare $inst]} {
        dict lappend flops_by_domain [register_domain $inst] $inst
    }
}
set chains_of [dict create {*}$scan_chains_by_domain]
if {[lsort [dict keys $chains_of]] ne [lsort [dict keys $flops_by_domain]]} {
    error "scan chains are set for [dict keys $chains_of], the flops are in [dict keys $flops_by_domain]"
}

# The net above a clock net, through a buffer, an inverter or a clock gate.
proc clock_parent {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" && [is_buffer $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
    }
    return [$input getNet]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Depth first from a net, nearest first among what hangs on it. The walk's
# place is the last flop taken.
proc walk_tree {net} {
    global below centre place walked
    set items [dict get $below $net]
    while {[llength $items]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $items]} {incr index} {
            set item_distance [distance $place [dict get $centre [lindex $items $index]]]
            if {$best_distance eq "" || $item_distance < $best_distance} {
                set best $index
                set best_distance $item_distance
            }
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        if {[dict exists $below $item]} {
            walk_tree $item
        } else {
            lappend walked $item
            set place [dict get $centre $item]
        }
    }
}

set chains {}
foreach domain [lsort [dict keys $flops_by_domain]] {
    set below [dict create]
    set centre [dict create]
    set sums [dict create]
    set roots {}
    set leaves [dict create]
    foreach inst [dict get $flops_by_domain $domain] {
        set point [[$inst findITerm SI] getAvgXY]
        dict set centre $inst [lrange $point 1 2]
        set net [[$inst findITerm CLK] getNet]
        dict lappend below $net $inst
        dict set leaves $net 1
        while 1 {
            dict update sums $net sum {
                if {![info exists sum]} {
                    set sum {0 0 0}
                }
                lassign $sum count x y
                set sum [list [incr count] [expr {$x + [lindex $point 1]}] [expr {$y + [lindex $point 2]}]]
            }
            if {[llength [$net getBTerms]]} {
                if {$net ni $roots} {
                    lappend roots $net
                }
                break
            }
            set parent [clock_parent $net]
            if {![dict exists $below $parent] || $net ni [dict get $below $parent]} {
                dict lappend below $parent $net
            }
            set net $parent
        }
    }
    if {[llength $roots] != 1} {
        error "the $domain flops hang on [llength $roots] clock ports"
    }
    dict for {net sum} $sums {
        lassign $sum count x y
        dict set centre $net [list [expr {$x / $count}] [expr {$y / $count}]]
    }
    set root [lindex $roots 0]
    set place [lrange [[lindex [$root getBTerms] 0] getFirstPinLocation] 1 2]
    set walked {}
    walk_tree $root
    if {[llength $walked] != [llength [dict get $flops_by_domain $domain]]} {
        error "the walk through the $domain tree took [llength $walked] of [llength [dict get $flops_by_domain $domain]] flops"
    }
    set count [dict get $chains_of $domain]
    set length [llength $walked]
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [list $domain [lrange $walked [expr {$chain * $length / $count}] \
            [expr {($chain + 1) * $length / $count - 1}]]]
    }
    figure ${domain}_scan_leaves [dict size $leaves]
}
figure scan_chain_ends_moved [move_chain_ends chains]
figure scan_cells_removed [stitch_chains $chains]

# CONSTRAINTS BEHIND THE TREE
# The port budgets now follow the registers' mean clock arrival.
set clock_tree_built 1
read_constraints $env(SDC)
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
foreach clock {clk rx_clk} {
    foreach corner {slow fast} {
        figure ${clock}_insertion_${corner}_ps [format %.1f [mean_clock_arrival $clock $corner]]
    }
}

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with both
# corners timed throughout.
keep_scan_enable_tree
repair_electrical
repair_timing -setup -setup_margin $setup_slack_margin
set before_hold [llength [$block getInsts]]
repair_hold $hold_slack_margin

# LINK INPUT HOLD
# Longer delay cells where the link inputs' hold is thin, in place of the
# ones that hold repair put there, and capture leaves lifted where that is
# not enough.
figure link_hold_cells_lengthened [lengthen_link_hold $link_hold_inputs $link_hold_margin]
figure link_capture_offset_ps [format %.1f [link_capture_offset $link_hold_inputs rx_clk]]
set lifted [lift_link_capture_leaves $link_hold_inputs $link_hold_margin $link_capture_levels $env(SDC)]
figure link_capture_levels_lifted $lifted
if {$lifted} {
    repair_hold $hold_slack_margin
}
figure link_hold_worst_ps [format %.1f [link_hold_worst $link_hold_inputs]]
figure hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

# PORT BUFFERS
# After hold repair, which puts buffers on most input ports anyway.
buffer_ports_alone $port_buffer_cell $ports_without_buffer

detailed_placement
optimize_mirroring

# CHECKS
check_placement -verbose
check_supplies 1
check_macros
check_constraints
set roots [list scan_enable [[$block findBTerm scan_en] getNet]]
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]
        && [regexp {^u_reset\.u_(\w+)_sync\.second_stage} [$inst getName] -> reset_name]} {
        lappend roots reset_$reset_name [[$inst findITerm QN] getNet]
    }
}
check_buffer_trees $roots $reset_tree_fanout

# REPORTS
estimate_parasitics -placement
report_stage_figures
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# OUTPUTS
write_stage cts 1

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc write_stage {name {with_def 0}} {
    global build_dir
    write_db [file join $build_dir $name.odb]
    if {$with_def} {
        write_def [file join $build_dir $name.def]
    }
}

# Read the SDC with its messages captured, so that a constraint that names
# nothing stops the stage instead of passing with a warning. The timer links
# the cells during the read, and the fast libraries' XNOR and XOR cells carry
# an arc group that the slow ones lack (STA-1122), so that warning is a
# library's and not the SDC's.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-(?!1122\])\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "the SDC left [llength $warnings] warnings, such as: [lindex $warnings 0]"
    }
}

proc instances_of {master_name} {
    set by_name [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set by_name [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
}

proc figure {name value} {
    puts [format "figure %-28s %s" $name $value]
}

# The band of a given depth in front of the edge that holds a macro's signal
# pins, as long as that edge plus the halo at both ends.
proc pin_channel {inst depth halo} {
    set box [$inst getBBox]
    set pins ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {$pins eq ""} {
            set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        } else {
            lassign $pins left bottom right top
            set pins [list [expr {min($left, [$pin xMin])}] [expr {min($bottom, [$pin yMin])}] \
                [expr {max($right, [$pin xMax])}] [expr {max($top, [$pin yMax])}]]
        }
    }
    if {$pins eq ""} {
        error "[$inst getName] has no signal pins"
    }
    lassign $pins left bottom right top
    set depth [to_dbu $depth]
    set halo [to_dbu $halo]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$right - $left < $top - $bottom} {
        if {$left - [$box xMin] < [$box xMax] - $right} {
            return [list [expr {[$box xMin] - $depth}] $y0 [$box xMin] $y1]
        }
        return [list [$box xMax] $y0 [expr {[$box xMax] + $depth}] $y1]
    }
    if {$bottom - [$box yMin] < [$box yMax] - $top} {
        return [list $x0 [expr {[$box yMin] - $depth}] $x1 [$box yMin]]
    }
    return [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $depth}]]
}

# A macro is legal when it is fixed, inside the core, on the manufacturing
# grid, in an orientation its LEF allows, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        set master [$inst getMaster]
        set orientation [$inst getOrient]
        if {$orientation in {MY R180} && ![$master getSymmetryY]
            || $orientation in {MX R180} && ![$master getSymmetryX]} {
            lappend faults "$name is placed $orientation, which its LEF does not allow"
        }
        foreach other $macros {
            if {[$other getName] <= $name} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "check_macros: [llength $macros] macros are legal"
}

# Every supply pin of every instance must sit on a net of its kind, and each
# supply net must hang together from its pins. Until the cells are legal the
# grid is checked alone, since a cell off its row touches no rail.
proc check_supplies {{cells_legal 0}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not on a supply net, such as [lrange $faults 0 4]"
    }
    foreach net_name {VDD VSS} {
        if {$cells_legal} {
            set connected [check_power_grid -net $net_name]
        } else {
            set connected [check_power_grid -net $net_name -floorplanning]
        }
        if {!$connected} {
            error "$net_name does not hang together (check_power_grid)"
        }
    }
    puts "check_supplies: every supply pin is connected and both grids hang together"
}

proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} {
            lappend edges west
        } elseif {[$box xMax] >= [$die xMax]} {
            lappend edges east
        } elseif {[$box yMin] <= [$die yMin]} {
            lappend edges south
        } elseif {[$box yMax] >= [$die yMax]} {
            lappend edges north
        } else {
            lappend edges inside
        }
    }
    return [lsort -unique $edges]
}

proc check_pin_sides {} {
    global port_edges
    set faults {}
    set counts [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set wanted ""
        dict for {pattern edge} $port_edges {
            if {[string match $pattern $name]} {
                set wanted $edge
                break
            }
        }
        set edge [pin_edge $bterm]
        dict incr counts $edge
        if {$wanted eq ""} {
            lappend faults "$name has no edge in the settings"
        } elseif {$edge ne $wanted} {
            lappend faults "$name is on '$edge', not $wanted"
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] pins are on the wrong edge, such as: [join [lrange $faults 0 4] {; }]"
    }
    puts "check_pin_sides: pins per edge $counts"
}

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates.
set clock_source_of_net [dict create]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc clock_source {net} {
    global clock_source_of_net
    if {[dict exists $clock_source_of_net $net]} {
        return [dict get $clock_source_of_net $net]
    }
    set source ""
    if {[llength [$net getBTerms]]} {
        set source [[lindex [$net getBTerms] 0] getName]
    } else {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set source [clock_source [$clock_pin getNet]]
            } elseif {[llength $inputs] == 1} {
                set source [clock_source [[lindex $inputs 0] getNet]]
            }
        }
    }
    dict set clock_source_of_net $net $source
    return $source
}

proc register_domain {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        set clock_pin [$inst findITerm clk]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    return [clock_source [$clock_pin getNet]]
}

proc is_spare {inst} {
    global spare_prefix
    return [string match "${spare_prefix}*" [$inst getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
}

# A crossing receiver is a register whose data input is reached, through
# logic alone, from a register of another domain: the first stage of every
# synchronizer and the registers that read the FIFO storage.
set data_domains_of_net [dict create]

proc data_domains {net} {
    global data_domains_of_net
    if {[dict exists $data_domains_of_net $net]} {
        return [dict get $data_domains_of_net $net]
    }
    dict set data_domains_of_net $net {}
    set domains {}
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_register $inst]} {
            set domains [list [register_domain $inst]]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend domains {*}[data_domains [$iterm getNet]]
                }
            }
            set domains [lsort -unique $domains]
        }
    }
    dict set data_domains_of_net $net $domains
    return $domains
}

proc is_crossing_receiver {inst} {
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
        return 0
    }
    set own [register_domain $inst]
    foreach domain [data_domains [$data_pin getNet]] {
        if {$domain ne $own} {
            return 1
        }
    }
    return 0
}

# Inputs are not held to an input delay here: the asynchronous resets are
# bounded by set_max_delay instead, and every path they start still ends at
# a constrained endpoint.
# Spare registers have their clock pins tied until a change takes them into
# use, so they alone may stand unclocked.
proc check_constraints {} {
    global spare_prefix
    if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock \
            -loops -generated_clocks]} {
        error "the constraints leave endpoints or outputs untimed (check_setup)"
    }
    utl::teeStringBegin
    set clocked [check_setup -verbose -no_clock]
    set report [utl::teeStringEnd]
    set spares 0
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
            continue
        }
        if {![string match "${spare_prefix}*" $line]} {
            error "register pin $line is unclocked"
        }
        incr spares
    }
    if {!$clocked && !$spares} {
        error "check_setup found unclocked registers that it did not list"
    }
    puts "check_constraints: every endpoint is constrained, $spares spare register clock pins tied"
}

# A track counts as taken where a minimum-width wire on it would break the
# spacing to a supply strap, so the share includes each strap's spacing.
proc grid_track_share {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [$block findTrackGrid $layer]
    set positions [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}]
    set half_wire [expr {[$layer getWidth] / 2}]
    set taken [dict create]
    set net_shares {}
    foreach net_name {VDD VSS} {
        set net_taken 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$horizontal} {
                    lassign [list [$wire yMin] [$wire yMax] [expr {[$wire xMax] - [$wire xMin]}]] low high length
                } else {
                    lassign [list [$wire xMin] [$wire xMax] [expr {[$wire yMax] - [$wire yMin]}]] low high length
                }
                set reach [expr {[$layer getSpacing [expr {$high - $low}] $length] + $half_wire}]
                foreach position $positions {
                    if {$position > $low - $reach && $position < $high + $reach && ![dict exists $taken $position]} {
                        dict set taken $position $net_name
                        incr net_taken
                    }
                }
            }
        }
        lappend net_shares [expr {double($net_taken) / [llength $positions]}]
    }
    return [list [expr {double([dict size $taken]) / [llength $positions]}] {*}$net_shares [llength $positions]]
}

# Buffers and inverters, whatever their names: one signal in, one out.
proc is_buffer {inst} {
    if {[is_register $inst]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# PORT REGISTERS
# The registers that a port reaches through buffers and at most one gate,
# which is the reset or valid gating that synthesis puts at a port register.
proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found {*}[registers_driving [$bterm getNet] 1]
        } else {
            lappend found {*}[registers_fed_by [$bterm getNet] 1]
        }
    }
    return [lsort -unique $found]
}

proc registers_driving {net gates} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return [expr {[[$inst getMaster] isBlock] ? {} : [list $inst]}]
    }
    if {![is_buffer $inst]} {
        if {$gates == 0} {
            return {}
        }
        incr gates -1
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[registers_driving [$iterm getNet] $gates]
        }
    }
    return $found
}

proc registers_fed_by {net gates} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {![[$inst getMaster] isBlock]} {
                lappend found $inst
            }
            continue
        }
        set left $gates
        if {![is_buffer $inst]} {
            if {$gates == 0} {
                continue
            }
            incr left -1
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[registers_fed_by [$output getNet] $left]
            }
        }
    }
    return $found
}

# BUFFER TREES
# The nets of a tree that starts at a net and runs through buffers and
# inverters. With through_gates, a net with a single load also leads on
# through a gate, such as the test mode bypass behind a reset synchronizer.
# A clock tree is walked without it, so that no clock gate is passed.
proc buffer_tree {net {through_gates 0}} {
    set nets [list $net]
    set buffers 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set single [expr {$through_gates && [net_fanout [lindex $nets $index]] == 1}]
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_register $inst] || !([is_buffer $inst] || $single)} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    incr buffers [is_buffer $inst]
                }
            }
        }
    }
    return [list $nets $buffers]
}

proc net_fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Each tree is held to the fanout limit on every one of its nets, so that a
# reset or scan enable that reaches thousands of flops is known to be built
# of buffers.
proc check_buffer_trees {roots fanout_limit} {
    set faults {}
    foreach {label net} $roots {
        lassign [buffer_tree $net 1] nets buffers
        set widest 0
        foreach tree_net $nets {
            set fanout [net_fanout $tree_net]
            set widest [expr {max($widest, $fanout)}]
            if {$fanout > $fanout_limit} {
                lappend faults "$label: [$tree_net getName] drives $fanout loads"
            }
        }
        figure ${label}_tree [format "%d buffers, %d nets, widest net %d loads" $buffers [llength $nets] $widest]
    }
    if {[llength $faults]} {
        error "[llength $faults] tree nets exceed $fanout_limit loads, such as: [join [lrange $faults 0 2] {; }]"
    }
}

# The scan enable is held at 0 in functional mode, so timing repair takes
# its tree for a constant and merges its buffers. A stage that repairs marks
# the tree first, and the mark stays in the database.
proc keep_scan_enable_tree {} {
    set block [ord::get_db_block]
    lassign [buffer_tree [[$block findBTerm scan_en] getNet]] nets
    foreach net $nets {
        $net setDoNotTouch 1
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 1
        }
    }
}

# HOLD REPAIR
# The kit's delay cells fall under the ban on weak cells, which keeps them
# out of setup repair. Hold repair takes them, since one of them gives the
# delay of two or three buffers of the same area.
#
# A delay cell drives weakly, and in front of the write data of the three
# route tables the extracted wires gave it 450 ps of slew, which the
# estimates before routing did not show. Delay cells that drive more than
# one load, a memory among them, therefore become buffers, and hold repair
# is run again, without delay cells, for what that leaves short. Some
# routers also pad endpoints that already meet the margin unless told not
# to, which HOLD_OPTIONS from the tools' make include does.
proc repair_hold {margin} {
    global env hold_delay_cells memory_hold_buffer
    set cells [get_lib_cells $hold_delay_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin {*}$env(HOLD_OPTIONS)
    set_dont_use $cells

    set buffer [[ord::get_db] findMaster $memory_hold_buffer]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $hold_delay_cells} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads 0
            set memories 0
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                    incr memories [[[$load getInst] getMaster] isBlock]
                }
            }
            if {$loads > 1 && $memories} {
                $inst swapMaster $buffer
                incr swapped
            }
        }
    }
    figure delay_cells_at_memories $swapped
    if {$swapped} {
        repair_timing -hold -hold_margin $margin {*}$env(HOLD_OPTIONS)
    }
}

# LINK INPUT HOLD
# The link inputs' hold budget counts from the mean receive clock arrival,
# which the FIFO entries behind their clock gates pull early, while the
# capture registers at the west edge are clocked some 17 ps after it; the
# path from the pin is one delay cell and a short wire. Each input whose hold
# slack at the fast corner lies under the margin gets the next longer delay
# cell of the ladder in place of the one on its path, so that the count of
# cells stays as it is. Setup has some 600 ps to spare there. Returns the
# count of cells changed; inputs left under the margin are named.
proc lengthen_link_hold {ports margin} {
    global hold_delay_cells
    set changed 0
    for {set round 0} {$round < [llength $hold_delay_cells]} {incr round} {
        set short {}
        foreach port [get_ports $ports] {
            set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
            if {$path ne "" && [get_property $path slack] < $margin} {
                lappend short $path
            }
        }
        if {![llength $short]} {
            break
        }
        set swapped 0
        foreach path $short {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} {
                    continue
                }
                set at [lsearch -exact $hold_delay_cells [get_property [get_lib_cells -of_objects $cell] name]]
                if {$at >= 0 && $at + 1 < [llength $hold_delay_cells]} {
                    # A delay cell that is all a port reaches stands as the
                    # port's buffer, kept from repair: it keeps that mark.
                    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
                    set kept [$inst isDoNotTouch]
                    $inst setDoNotTouch 0
                    $inst swapMaster [[ord::get_db] findMaster [lindex $hold_delay_cells [expr {$at + 1}]]]
                    $inst setDoNotTouch $kept
                    incr swapped
                    break
                }
            }
        }
        if {!$swapped} {
            break
        }
        incr changed $swapped
    }
    foreach port [get_ports $ports] {
        set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
        if {$path ne "" && [get_property $path slack] < $margin} {
            puts [format "link hold: %s stays at %.1f ps, under the %.1f ps margin" [get_full_name $port] \
                [get_property $path slack] $margin]
        }
    }
    return $changed
}

# The registers whose data input a link input reaches through buffers
# alone, and the buffers that drive their clock leaves.
proc link_capture_leaves {ports} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach port [get_ports $ports] {
        set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_register $inst]} {
                    set leaf [[$inst findITerm CLK] getNet]
                    set driver [net_driver $leaf]
                    if {$driver ne "NULL"} {
                        dict set leaves [$driver getInst] $leaf
                    }
                } elseif {[is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $leaves]
}

# LINK CAPTURE CLOCK
# The link inputs' hold counts from the register nearest the mean receive
# clock arrival, at its early arrival, and the capture registers' late
# arrival lies well after it: their own spread and 10% of derate on a tree
# of some 140 ps. Where the longest delay cell still leaves a link input
# under the margin, every capture leaf buffer moves up to the net above its
# parent, one level a round, and a parent buffer that then drives nothing
# is removed. Leaves under a clock gate or on the port's own net stay.
# Returns the levels lifted.
proc link_capture_offset {ports clock} {
    set captured [dict create]
    foreach buffer [link_capture_leaves $ports] {
        set net ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                dict set captured [[$iterm getInst] getName] 1
            }
        }
    }
    set all {}
    set capture {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] fast] {
        lappend all $latency
        if {[dict exists $captured [get_full_name [get_cells -of_objects $pin]]]} {
            lappend capture $latency
        }
    }
    if {![llength $capture]} {
        error "no register behind the link inputs is clocked by $clock"
    }
    return [expr {[tcl::mathop::+ {*}$capture] / [llength $capture] - [tcl::mathop::+ {*}$all] / [llength $all]}]
}

proc lift_link_capture_leaves {ports margin levels sdc} {
    set lifted 0
    while {$lifted < $levels && [set worst [link_hold_worst $ports]] < $margin} {
        set moved 0
        set parents [dict create]
        foreach buffer [link_capture_leaves $ports] {
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                continue
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            set parent [net_driver [$input getNet]]
            if {$parent eq "NULL" || [llength [[$input getNet] getBTerms]]
                || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
                continue
            }
            foreach iterm [[$parent getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    set above [$iterm getNet]
                }
            }
            $input disconnect
            $input connect $above
            dict set parents [$parent getInst] 1
            incr moved
        }
        if {!$moved} {
            break
        }
        foreach parent [dict keys $parents] {
            foreach iterm [$parent getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {[net_fanout $net] == 0} {
                odb::dbInst_destroy $parent
                odb::dbNet_destroy $net
            }
        }
        incr lifted
        read_constraints $sdc
        estimate_parasitics -placement
        puts [format "link capture: %d leaves lifted one level at a worst link input of %.1f ps" $moved $worst]
    }
    return $lifted
}

proc link_hold_short {ports margin} {
    set short 0
    foreach port [get_ports $ports] {
        set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
        if {$path ne "" && [get_property $path slack] < $margin} {
            incr short
        }
    }
    return $short
}

proc link_hold_worst {ports} {
    set worst ""
    foreach port [get_ports $ports] {
        set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
            set worst [get_property $path slack]
        }
    }
    return $worst
}

# SCAN CHAINS
# A chain never ends on a register that receives a clock crossing, such as
# a synchronizer's first stage. The last flop that receives none moves to
# the end instead. Returns the count of chains changed.
proc move_chain_ends {chains_name} {
    upvar $chains_name chains
    set moved 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] domain ordered
        if {![is_crossing_receiver [lindex $ordered end]]} {
            continue
        }
        set last [llength $ordered]
        while {[incr last -1] >= 0 && [is_crossing_receiver [lindex $ordered $last]]} {}
        if {$last < 0} {
            error "chain $index holds crossing receivers only"
        }
        set keeper [lindex $ordered $last]
        set ordered [concat [lreplace $ordered $last $last] [list $keeper]]
        lset chains $index [list $domain $ordered]
        incr moved
    }
    return $moved
}

proc output_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin_name]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the netlist has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Logic left driving nothing once a chain leaves it goes too.
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set driver [net_driver $net]
    set removed 0
    if {$driver ne "NULL" && ![is_register [$driver getInst]]} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach input $inputs {
            incr removed [remove_dead_logic $input]
        }
    }
    odb::dbNet_destroy $net
    return $removed
}

# Chains are given as {domain flops} in chain order. Every SI pin and scan
# output is taken off its net first, so that the same procedure restitches
# chains that exist. Returns the count of cells left driving nothing and
# removed.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set old_nets [dict create]
    foreach chain $chains {
        foreach inst [lindex $chain 1] {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                dict set old_nets [$si getNet] 1
                $si disconnect
            }
        }
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_out eq "NULL"} {
            error "the netlist has no port scan_out\[$index\]"
        }
        if {[$scan_out getNet] ne "NULL"} {
            dict set old_nets [$scan_out getNet] 1
            $scan_out disconnect
        }
    }

    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] domain ordered
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        [$block findBTerm "scan_out\[$index\]"] connect $previous
        puts [format "scan chain %d: %-7s %5d flops, from %s to %s" $index $domain [llength $ordered] \
            [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    }

    set removed 0
    foreach net [dict keys $old_nets] {
        incr removed [remove_dead_logic $net]
    }
    return $removed
}

# PARASITICS
# One extraction serves both corners, as in the sign-off timing. The timer
# takes the result through a SPEF, which is kept beside the stage's database.
proc extract_wires {stage} {
    global build_dir env
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(RCX_RULES)
    write_spef [file join $build_dir $stage.spef]
    read_wires $stage
}

proc read_wires {stage} {
    global build_dir
    set spef [file join $build_dir $stage.spef]
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# PORT BUFFERS
# The buffers or inverters that stand alone at a port: the driver of an
# output, or every cell that an input reaches. Empty where logic meets the
# port.
proc port_buffers {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            return [list [$driver getInst]]
        }
        return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {![is_buffer [$iterm getInst]]} {
                return {}
            }
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# Every switching port gets a buffer of its own where logic meets it, placed
# at its pin, and the port buffers are kept from timing repair, which would
# otherwise take some out again on short port paths.
proc buffer_ports_alone {buffer_cell skipped} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skipped} {
            continue
        }
        set buffers [port_buffers $bterm]
        if {![llength $buffers]} {
            set box [$bterm getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
            set buffers [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                -location [list [to_um $x] [to_um $y]] -buffer_name port_buffer -net_name port_net]]
            incr added
        }
        foreach buffer $buffers {
            $buffer setDoNotTouch 1
        }
    }
    figure port_buffers_added $added
}

# TIMING FIGURES
# Endpoints that miss setup or hold at either corner, and pins over their
# slew or capacitance limit.
proc timing_faults {{hold_margin 0}} {
    set faults [dict create]
    foreach {name delay margin} [list setup max 0 hold min $hold_margin] {
        set paths [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
        dict set faults ${name}_endpoints [llength $paths]
    }
    set ports [get_ports test_mode]
    unset_case_analysis $ports
    dict set faults slew_pins [sta::max_slew_violation_count]
    dict set faults capacitance_pins [sta::max_capacitance_violation_count]
    set_case_analysis 0 $ports
    return $faults
}

# HOLD BUFFERS IN FRONT OF THE MEMORIES
# Hold repair pads the memories' inputs for their 55 ps of hold on wires
# that placement estimates, and the routed wires leave most of those paths
# 20 ps or more over the margin. A hold buffer whose loads are memory pins,
# directly or through further hold buffers, is taken out where the slack of
# every such pin, less the delays of the buffers already taken and of this
# one, stays at the threshold. The delays come from the routed timing; the
# driver that takes over the buffer's load only slows the path. Returns the
# nets to be routed again.
proc memory_hold_loads {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[[$next getMaster] isBlock]} {
                lappend pins $load
            } elseif {[string match hold* [$next getName]] && [is_buffer $next]} {
                set further [memory_hold_loads $next]
                if {![llength $further]} {
                    return {}
                }
                lappend pins {*}$further
            } else {
                return {}
            }
        }
    }
    return [lsort -unique $pins]
}

proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[string map {\[ \\\[ \] \\\]} [[$iterm getMTerm] getName]]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "no single timing pin for $name"
    }
    return $pin
}

proc memory_hold_trim_candidates {threshold setup_guard} {
    set block [ord::get_db_block]
    set taken [dict create]
    set chosen {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]] || ![is_buffer $inst] || [$inst isDoNotTouch]} {
            continue
        }
        set loads [memory_hold_loads $inst]
        if {![llength $loads]} {
            continue
        }
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [sta_pin $iterm]
            } elseif {[$iterm isOutputSignal]} {
                set output [sta_pin $iterm]
            }
        }
        if {[get_property $output slack_max] < $setup_guard} {
            continue
        }
        set delay 0.0
        foreach edge {rise fall} {
            set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
        }
        set fits 1
        foreach load $loads {
            if {![dict exists $taken $load]} {
                dict set taken $load 0.0
            }
            if {[get_property [sta_pin $load] slack_min] - [dict get $taken $load] - $delay < $threshold} {
                set fits 0
            }
        }
        if {!$fits} {
            continue
        }
        foreach load $loads {
            dict set taken $load [expr {[dict get $taken $load] + $delay}]
        }
        lappend chosen $inst
    }
    return $chosen
}

proc trim_memory_hold_buffers {threshold setup_guard} {
    set chosen [memory_hold_trim_candidates $threshold $setup_guard]

    # The pins that stay on the nets of the buffers taken out
    set chosen_names [dict create]
    foreach inst $chosen {
        dict set chosen_names [$inst getName] 1
    }
    set neighbours {}
    foreach inst $chosen {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {![dict exists $chosen_names [[$other getInst] getName]]} {
                    lappend neighbours $other
                }
            }
        }
    }
    figure eco_memory_hold_buffers_removed [llength $chosen]
    if {![llength $chosen]} {
        return {}
    }
    remove_buffers [get_cells [dict keys $chosen_names]]
    set nets [dict create]
    foreach iterm $neighbours {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [$iterm getNet] 1
        }
    }
    return [dict keys $nets]
}

# ELECTRICAL REPAIR
# The nets behind test_mode are constant in both modes, so a repair under
# the constraints passes them over, but sign-off holds their slews to the
# limit all the same (an inverter of test_mode drove five pins at 482 ps).
# The repair therefore runs with that case lifted.
proc repair_electrical {} {
    set ports [get_ports test_mode]
    unset_case_analysis $ports
    repair_design
    set_case_analysis 0 $ports
}

proc report_stage_figures {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        incr cells
    }
    figure cells $cells
    figure cell_area_um2 [format %.1f $cell_area]
    figure setup_worst_slack_ps [format %.1f [worst_slack -max]]
    figure setup_tns_ps [format %.1f [total_negative_slack -max]]
    figure hold_worst_slack_ps [format %.1f [worst_slack -min]]
    figure hold_tns_ps [format %.1f [total_negative_slack -min]]
}

# The memories' power, in mW, from the macro_mw keys of the sign-off
# limits' power table.
proc memory_power {config} {
    set stream [open $config]
    set text [read $stream]
    close $stream
    set found {}
    foreach {line master milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $text] {
        lappend found $master $milliwatts
    }
    if {![llength $found]} {
        error "$config gives no memory power (macro_mw)"
    }
    return $found
}

# FILL CHECK
# Every site of every row is taken when the cells, taps and fillers cover
# exactly the rows' area.
proc check_rows_filled {} {
    set block [ord::get_db_block]
    set row_area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        incr row_area [expr {[$box dx] * [$box dy]}]
    }
    set cell_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    set empty [expr {($row_area - $cell_area) / double([$block getDbUnitsPerMicron]) ** 2}]
    figure empty_row_area_um2 [format %.3f $empty]
    if {$empty != 0} {
        error "the rows hold [format %.3f $empty] um2 that no cell covers"
    }
}

# ROUTING CHECKS
# The overflow of the last line of the global router's congestion table.
proc global_route_overflow {route_log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
        error "the global route printed no congestion table"
    }
    return $overflow
}

# The router's report lists one marker to a "violation type" line.
proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# Signal and clock wires stay on the routing layers, and the technology has
# no layer above the top one, so no shape can stand above it.
proc check_layers_used {} {
    global min_routing_layer max_routing_layer
    set tech [ord::get_db_tech]
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
            error "the technology has [$layer getName] above $max_routing_layer"
        }
    }
    set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    set lengths [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $decoder begin $wire
        set previous ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                continue
            }
            set layer [$decoder getLayer]
            if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [$decoder getPoint]
                if {$previous ne "" && [lindex $previous 2] eq $layer} {
                    set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr lengths [$layer getName] $length
                }
                set previous [list {*}[lrange $point 0 1] $layer]
            } else {
                set previous ""
            }
        }
    }
    set faults {}
    dict for {layer_name length} $lengths {
        figure wire_length_${layer_name}_um [format %.0f [to_um $length]]
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        if {$level > $top || ($level < $lowest && [to_um $length] > 0)} {
            lappend faults "$layer_name [format %.0f [to_um $length]] um"
        }
    }
    if {[llength $faults]} {
        error "signal wires off $min_routing_layer to $max_routing_layer: [join $faults {, }]"
    }
}

set two_corners 1
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# A metal-only change: the gates and registers of a change file are mapped
# onto free spare cells of the routed database, and only the nets whose
# pins change are routed again. No cell is added, removed, moved or resized,
# fill included.

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# CELLS AND WIRES AS RELEASED
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# A net's wire is known by its count of entries, length and box, which a
# route that changes at all changes too.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set wires_before [$net getName] [wire_shapes $net]
    }
}

# CHANGE FILE
#   use NAME TYPE              the nearest free spare of that type, called NAME
#   net NET                    a new net
#   connect NAME PIN NETREF    NETREF: a new net, or pin:INSTANCE/PIN
#   clock NAME DOMAIN          clock pin to the nearest ungated leaf of DOMAIN
#   move pin:INSTANCE/PIN NET except NAME ...
#   reconnect pin:INSTANCE/PIN NETREF   one existing input to another net
proc find_pin {ref} {
    if {![regexp {^pin:(.+)/([^/]+)$} $ref -> inst_name pin_name]} {
        error "not a pin reference: $ref"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin_name"
    }
    return $iterm
}

set statements {}
set line_number 0
set change [open $env(ECO_CHANGE)]
while {[gets $change line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -inline -all {\S+} $line]
    set keyword [lindex $words 0]
    set counts {use 3 net 2 connect 4 clock 3 reconnect 3}
    if {[dict exists $counts $keyword] ? [llength $words] != [dict get $counts $keyword]
        : !($keyword eq "move" && [llength $words] >= 3 && ([llength $words] == 3 || [lindex $words 3] eq "except"))} {
        error "$env(ECO_CHANGE):$line_number: cannot read '$line'"
    }
    lappend statements $words
}
close $change

# NETS
set new_nets [dict create]
foreach words $statements {
    if {[lindex $words 0] eq "net"} {
        set name [lindex $words 1]
        if {[$block findNet $name] ne "NULL"} {
            error "net $name exists already"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
}
proc net_of {ref} {
    global new_nets
    if {[dict exists $new_nets $ref]} {
        return [dict get $new_nets $ref]
    }
    set net [[find_pin $ref] getNet]
    if {$net eq "NULL"} {
        error "$ref is on no net"
    }
    return $net
}

# A load that reaches scan inputs alone, through buffers or inverters, is
# the scan chain's and stays where it is.
#
# A buffer that drives scan inputs and functional loads together would take
# those scan inputs behind the change, so it stops the stage: the change
# file must then split the buffer's loads itself.
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] in {SI SE}} {
        return 1
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        return 0
    }
    set scan 0
    set functional 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[scan_only $load]} {
                incr scan
            } else {
                incr functional
            }
        }
    }
    if {$scan && $functional} {
        error "[$inst getName] drives scan inputs and functional loads together; split its loads in the change file"
    }
    return [expr {$scan > 0}]
}

# SPARES CHOSEN
# Each new cell goes to the free spare of its type nearest the mean of the
# pins that it connects to: existing pins, the loads that move onto its new
# nets, and new cells already placed on those nets. Cells are placed in
# passes until all have a place.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}
proc moving_loads {words} {
    set kept_names [lrange $words 4 end]
    set loads {}
    foreach iterm [[[find_pin [lindex $words 1]] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set cell_nets [dict create]
set net_points [dict create]
foreach words $statements {
    switch [lindex $words 0] {
        connect {
            lassign $words keyword name pin ref
            if {[string match pin:* $ref]} {
                dict lappend cell_nets $name [list pin [pin_point [find_pin $ref]]]
            } else {
                dict lappend cell_nets $name [list net $ref]
            }
        }
        move {
            foreach iterm [moving_loads $words] {
                dict lappend net_points [lindex $words 2] [pin_point $iterm]
            }
        }
    }
}
set used [dict create]
set taken [dict create]
set unplaced {}
foreach words $statements {
    if {[lindex $words 0] eq "use"} {
        lappend unplaced [lrange $words 1 2]
    }
}
while {[llength $unplaced]} {
    set left {}
    foreach entry $unplaced {
        lassign $entry name type
        set points {}
        if {[dict exists $cell_nets $name]} {
            foreach item [dict get $cell_nets $name] {
                lassign $item kind value
                if {$kind eq "pin"} {
                    lappend points $value
                    continue
                }
                if {[dict exists $net_points $value]} {
                    lappend points {*}[dict get $net_points $value]
                }
                foreach {other inst} $used {
                    if {$other ne $name && [lsearch -exact [dict get $cell_nets $other] [list net $value]] >= 0} {
                        lassign [$inst getLocation] ox oy
                        lappend points [list $ox $oy]
                    }
                }
            }
        }
        if {![llength $points]} {
            lappend left $entry
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set best ""
        foreach inst [$block getInsts] {
            if {![is_spare $inst] || [dict exists $taken [$inst getName]]
                || [lindex [split [[$inst getMaster] getName] _] 0] ne $type} {
                continue
            }
            lassign [$inst getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free spare of type $type for $name"
        }
        dict set used $name $best
        dict set taken [$best getName] $name
        figure eco_spare_$name "[$best getName] [format %.1f [to_um $best_distance]] um from the mean of its pins"
    }
    if {[llength $left] == [llength $unplaced]} {
        error "new cells [lmap entry $left {lindex $entry 0}] connect to nothing placed"
    }
    set unplaced $left
}
proc spare_of {name} {
    global used
    if {![dict exists $used $name]} {
        error "$name is not a new cell of the change"
    }
    return [dict get $used $name]
}

# NETS WHOSE PINS CHANGE
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
# The spares and their tie nets are do-not-touch against repair, which
# the database also holds against edits: it is lifted for what changes.
proc reconnect {iterm net} {
    foreach changed [list [$iterm getNet] $net] {
        if {$changed ne "NULL"} {
            $changed setDoNotTouch 0
        }
    }
    [$iterm getInst] setDoNotTouch 0
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# CONNECTIONS
# A pin that the change connects leaves its tie net; the other inputs of a
# used spare stay tied, the scan pins of a register among them.
foreach words $statements {
    switch [lindex $words 0] {
        connect {
            lassign $words keyword name pin ref
            set iterm [[spare_of $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "[[spare_of $name] getName] has no pin $pin"
            }
            reconnect $iterm [net_of $ref]
        }
        move {
            set source [find_pin [lindex $words 1]]
            set from [$source getNet]
            set to [net_of [lindex $words 2]]
            set kept [lmap name [lrange $words 4 end] {spare_of $name}]
            set moved 0
            foreach iterm [$from getITerms] {
                if {![$iterm isInputSignal] || [$iterm getInst] in $kept || [scan_only $iterm]} {
                    continue
                }
                reconnect $iterm $to
                incr moved
            }
            if {!$moved} {
                error "[lindex $words 1] drives no load to move"
            }
            figure eco_loads_moved_[lindex $words 2] $moved
        }
        reconnect {
            set iterm [find_pin [lindex $words 1]]
            if {![$iterm isInputSignal]} {
                error "[lindex $words 1] is no input"
            }
            reconnect $iterm [net_of [lindex $words 2]]
        }
    }
}

# CLOCKS
# A used register joins the ungated leaf of its domain's tree whose driver
# stands nearest, so that its clock sees about the same insertion as the
# registers around it. Leaves of port registers are passed over, so that the
# change moves no port register's clock and the timing models' port arcs.
set port_register_set [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $ports_without_buffer $name] >= 0
            || [string match scan_* $name] || [string match *rst_n $name]} {
        continue
    }
    foreach inst [port_registers [string map {[ \\[ ] \\]} $name]] {
        dict set port_register_set $inst 1
    }
}
foreach words $statements {
    if {[lindex $words 0] ne "clock"} {
        continue
    }
    lassign $words keyword name domain
    set inst [spare_of $name]
    set port [$block findBTerm $domain]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no clock port $domain"
    }
    lassign [buffer_tree [$port getNet]] nets
    lassign [$inst getLocation] x y
    set nearest ""
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set leaf 0
        set port_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && ![is_spare [$iterm getInst]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
            if {[dict exists $port_register_set [$iterm getInst]]} {
                set port_leaf 1
            }
        }
        if {!$leaf || $port_leaf} {
            continue
        }
        lassign [pin_point $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $net
            set best_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no ungated leaf of $domain"
    }
    reconnect [$inst findITerm CLK] $nearest
    figure eco_clock_$name "[$nearest getName] driven [format %.1f [to_um $best_distance]] um away"
}

# SCAN
# A used clock gate takes its test enable from the nearest net of the scan
# enable tree, as every clock gate of the design does, or its registers
# would get no clock in shift. A used register keeps its scan pins tied: it
# is on no chain, which the record of the change must say.
set enable_nets [lindex [buffer_tree [[$block findBTerm scan_en] getNet]] 0]
set connected_pins [dict create]
foreach words $statements {
    if {[lindex $words 0] eq "connect"} {
        dict set connected_pins "[lindex $words 1]/[lindex $words 2]" 1
    }
}
dict for {name inst} $used {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        if {[$inst findITerm SI] ne "NULL"} {
            puts "metal_eco: register $name ([$inst getName]) is on no scan chain"
        }
        continue
    }
    if {[dict exists $connected_pins "$name/SE"]} {
        continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach net $enable_nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [pin_point $driver] dx dy
        }
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $net
            set best_distance $distance
        }
    }
    reconnect [$inst findITerm SE] $nearest
    figure eco_scan_enable_$name "[$nearest getName] driven [format %.1f [to_um $best_distance]] um away"
}

# DRIVERS
# Every changed net has one driver, a cell's output or an input port.
dict for {name net} $touched {
    set drivers 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the change"
    }
}

# No used pin may stay on a tie net, and no new net may lack a driver.
dict for {name inst} $used {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
            puts "metal_eco: output [$iterm getName] of $name drives nothing"
        }
    }
}
dict for {name net} $new_nets {
    if {[net_driver $net] eq "NULL" && ![llength [$net getBTerms]]} {
        error "new net $name has no driver"
    }
}

# ROUTING OF THE CHANGED NETS
# Their wires go, and the global and detailed router route them again on
# M2 to M7 around the wires that stay.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
set_global_routing_layer_adjustment M2 $m2_layer_adjustment
set_global_routing_layer_adjustment M3 $m3_layer_adjustment
set_global_routing_layer_adjustment M6 $grid_layer_adjustment
set_global_routing_layer_adjustment M7 $grid_layer_adjustment
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
figure eco_nets_changed [dict size $touched]
puts "metal_eco: changed nets [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file [file join $reports congestion_metal_eco.rpt]
set violations_report [file join $reports metal_eco_drc.rpt]
detailed_route -output_drc $violations_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [router_violations $violations_report]
figure router_violations $violations
if {$violations} {
    error "the metal-only route left $violations violations, listed in $violations_report"
}
set antenna_violations [check_antennas -report_file [file join $reports metal_eco_antenna.rpt]]
figure antenna_violations $antenna_violations
if {$antenna_violations} {
    error "$antenna_violations nets break the antenna rules"
}

# WHAT CHANGED
# Cells must stand as released. Wires may differ only on the changed nets;
# any other net that the router touched is listed and stops the stage.
set cell_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "metal_eco: cell $name is new, moved or resized"
        incr cell_changes
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    incr cell_changes [expr {abs([dict size $cells_before] - [llength [$block getInsts]])}]
}
figure eco_cells_changed $cell_changes
if {$cell_changes} {
    error "the metal-only change added, removed, moved or resized $cell_changes cells"
}
set rerouted 0
set others 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : "new"}]
    if {$before eq [wire_shapes $net]} {
        continue
    }
    incr rerouted
    if {![dict exists $touched $name]} {
        puts "metal_eco: net $name was rerouted but did not change"
        incr others
    }
}
figure eco_nets_rerouted $rerouted
figure eco_other_nets_rerouted $others
if {$others} {
    error "the router changed the wires of $others nets outside the change"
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
set used_file [open [file join $build_dir spares_used.txt] w]
dict for {name inst} $used {
    puts $used_file [$inst getName]
}
close $used_file

# TIMING OF THE CHANGE
# Repair here may take spare buffers only. A miss therefore stops the stage,
# and the change file gets a spare buffer where it is needed.
extract_wires eco
report_stage_figures
set misses 0
dict for {name inst} $used {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match "${spare_prefix}*" [[$iterm getNet] getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach {kind corner} {max slow min fast} {
            set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                figure eco_${kind}_slack_${name}_[[$iterm getMTerm] getName] [format %.1f $slack]
                if {$slack < ($kind eq "min" ? $eco_hold_margin : 0)} {
                    incr misses
                }
            }
        }
    }
}
foreach words $statements {
    if {[lindex $words 0] eq "move"} {
        foreach iterm [[net_of [lindex $words 2]] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni [lmap {n i} $used {$i getName}]} {
                foreach {kind corner} {max slow min fast} {
                    foreach path [find_timing_paths -to [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -path_delay $kind -corner $corner] {
                        set slack [sta::time_sta_ui [$path slack]]
                        if {$slack < ($kind eq "min" ? $eco_hold_margin : 0)} {
                            puts "metal_eco: $kind slack [format %.1f $slack] ps at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                            incr misses
                        }
                    }
                }
            }
        }
    }
}
figure eco_timing_misses $misses
report_clock_skew -digits 1
report_checks -path_delay min -through [get_nets [dict keys $new_nets]] -group_path_count 5 -digits 1
report_checks -path_delay max -through [get_nets [dict keys $new_nets]] -group_path_count 5 -digits 1
if {$misses} {
    error "the change misses timing at $misses pins: give it a spare buffer there"
}

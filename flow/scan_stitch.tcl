source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow $placement_keeps_buffers

# PORT REGISTERS AT THEIR PINS
# The east budgets leave about a third of the period inside the block, and
# the credit bus must be registered before it fans out. The registers of the
# east and north ports therefore move next to their pins (the mean of their
# pins where one serves several), are legalized with the rest and stay fixed
# from here on, so that the placer cannot trade their pin wire for logic.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_points [dict create]
foreach {pattern edge} {xbar_* east alloc_* east cbus_* north} {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $edge]
        foreach inst [port_registers [string map {[ \\[ ] \\]} [$bterm getName]]] {
            dict lappend pin_points $inst $point
        }
    }
}
dict for {inst points} $pin_points {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set width [[$inst getMaster] getWidth]
    if {[lindex $points 0 2] eq "east"} {
        set x [expr {[$core xMax] - $width}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    } else {
        set x [expr {min($x, [$core xMax] - $width)}]
        set y [expr {[$core yMax] - $row_height}]
    }
    $inst setLocation $x $y
}
detailed_placement
dict for {inst points} $pin_points {
    $inst setPlacementStatus FIRM
}
figure port_registers_fixed [dict size $pin_points]

# SCAN FLOPS BY DOMAIN
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![is_register $inst]} {
        continue
    }
    set domain [register_domain $inst]
    if {$domain eq ""} {
        error "the clock of scan flop [$inst getName] traces back to no port"
    }
    dict lappend flops_by_domain $domain $inst
}

# CHAINS PER DOMAIN
# Fixed by the settings, because the constraints time each scan output
# against its chain's clock.
set chains_of [dict create {*}$scan_chains_by_domain]
if {[lsort [dict keys $chains_of]] ne [lsort [dict keys $flops_by_domain]]} {
    error "scan chains are set for [dict keys $chains_of], the flops are in [dict keys $flops_by_domain]"
}
if {[tcl::mathop::+ {*}[dict values $chains_of]] != $scan_chain_count} {
    error "the domains have [tcl::mathop::+ {*}[dict values $chains_of]] chains, not $scan_chain_count"
}

# ORDER BY LOCATION
# Each domain's flops are cut by x into strips of equal count, one a chain,
# and each strip is walked south to north in bands, west to east and back.
# Domains are taken in name order, so the receive domain (rx_clk) gets the
# highest chain numbers.
proc location_key {inst band} {
    lassign [$inst getLocation] x y
    set level [expr {$y / $band}]
    return [list $level [expr {$level % 2 ? -$x : $x}]]
}

set band [to_dbu $scan_band_height]
set chains {}
foreach domain [lsort [dict keys $flops_by_domain]] {
    set by_x [lmap inst [dict get $flops_by_domain $domain] {list [lindex [$inst getLocation] 0] $inst}]
    set flops [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
    set count [dict get $chains_of $domain]
    set length [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $length / $count}] [expr {($chain + 1) * $length / $count - 1}]]
        set keyed [lmap inst $strip {list {*}[location_key $inst $band] $inst}]
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
        lappend chains [list $domain $ordered]
    }
}

# CHAIN ENDS AND STITCHING
# The chain runs from scan_in[i] through SI and QN of each flop to
# scan_out[i]. The kit's scan flop has QN only, so the data inverts at each
# stage. The constant that held each scan output low is taken off.
set receivers [move_chain_ends chains]
set removed_cells [stitch_chains $chains]
figure scan_chains [llength $chains]
figure scan_chain_ends_moved $receivers
figure scan_output_cells_removed $removed_cells

# SCAN ENABLE TREE
# Every scan enable, the clock gates' test enables included, hangs on a tree
# of buffers. The flops' enables are taken in chain order, so each buffer
# serves flops that lie together. The clock gates lie all over the core, so
# their enables are taken in rows of the core and in fewer to a buffer, and
# so are the buffers of each level above. The enable is a constant under
# case analysis, which the repairs leave alone, so the fanouts alone hold
# the slews to the limit.
set enable_net [port_net scan_en]
set flop_loads {}
foreach chain $chains {
    foreach inst [lindex $chain 1] {
        lappend flop_loads [$inst findITerm SE]
    }
}

proc by_rows {iterms row_height} {
    set keyed {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set row [expr {$y / $row_height}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set band_height [expr {round($scan_enable_band / [ord::dbu_to_microns 1])}]
set gate_loads [by_rows [$enable_net getITerms] $band_height]
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
set buffer_count 0
set groups {}
for {set first 0} {$first < [llength $flop_loads]} {incr first $scan_enable_fanout} {
    lappend groups [lrange $flop_loads $first [expr {$first + $scan_enable_fanout - 1}]]
}
for {set first 0} {$first < [llength $gate_loads]} {incr first $scan_enable_upper_fanout} {
    lappend groups [lrange $gate_loads $first [expr {$first + $scan_enable_upper_fanout - 1}]]
}
while {[llength $groups] > 1 || [llength [lindex $groups 0]] > $scan_enable_upper_fanout} {
    set drivers {}
    foreach group $groups {
        set name "scan_enable_${level}_[llength $drivers]"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        lappend drivers [$buffer findITerm A]
        incr buffer_count
    }
    set drivers [by_rows $drivers $band_height]
    set groups {}
    for {set first 0} {$first < [llength $drivers]} {incr first $scan_enable_upper_fanout} {
        lappend groups [lrange $drivers $first [expr {$first + $scan_enable_upper_fanout - 1}]]
    }
    incr level
}
foreach iterm [lindex $groups 0] {
    $iterm connect $enable_net
}
figure scan_enable_buffers "$buffer_count in $level levels"

# CHECKS
global_connect
check_supplies
check_macros
check_constraints
write_stage stitch 1

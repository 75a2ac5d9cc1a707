source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 carry one VDD and one VSS strap per pitch, half a pitch apart, and
# run out to the die edge where the supply pins are cut.
set upper_strap_spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset $upper_strap_offset -extend_to_boundary -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset $upper_strap_offset -extend_to_boundary -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart and the deck asks for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# MEMORY GRID
# Denser M5 straps over every memory land on its M4 supply stripes and rise
# to the M6 straps, since the memories draw about half of the block's power.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells [list $data_memory_master $sideband_memory_master $route_table_master] \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width $memory_strap_width -spacing $m5_strap_spacing \
    -pitch $memory_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# M4 STRAPS
# Horizontal M4 straps over the standard-cell rows add the horizontal
# conductance that M6 alone lacks. They are drawn here and joined to M5 by a
# second run of the grid generator, which fails when the first strap layer
# above the rails runs along them. Each strap is centred on a rail of its own
# net, so that the rail's via stacks land in it.
set m4_layer [[ord::get_db_tech] findLayer M4]
set core [$block getCoreArea]
set halo [to_dbu $macro_halo]

# areas kept free of M4 straps
set m4_blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend m4_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend m4_blocked [pin_channel $inst $pin_channel $macro_halo]
    }
}
set m4_right [expr {[$core xMax] - [to_dbu $east_band_width]}]
set half_width [expr {[to_dbu $m4_strap_width] / 2}]
set shortest [to_dbu $m5_strap_pitch]      ;# crosses at least one M5 strap of its net
set m4_strap_count 0
foreach net_name {VSS VDD} first [list $m4_strap_offset [expr {$m4_strap_offset + $m4_strap_spacing}]] {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    for {set y [expr {[$core yMin] + [to_dbu $first]}]} {$y + $half_width < [$core yMax]} {incr y [to_dbu $m4_strap_pitch]} {
        set cuts {}
        foreach box $m4_blocked {
            lassign $box left bottom right top
            if {$bottom < $y + $half_width && $y - $half_width < $top} {
                lappend cuts [list $left $right]
            }
        }
        lappend cuts [list $m4_right [$core xMax]]
        set start [$core xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut left right
            if {$left - $start >= $shortest} {
                odb::dbSBox_create $swire $m4_layer $start [expr {$y - $half_width}] $left [expr {$y + $half_width}] STRIPE
                incr m4_strap_count
            }
            set start [expr {max($start, $right)}]
        }
    }
}
figure M4_straps $m4_strap_count

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
add_pdn_connect -grid existing -layers {M4 M5}
pdngen

# SUPPLY PINS
# No layer above M7 reaches the block, so the supply enters at the strap
# ends: M7 on the north and south edges, M6 on the east and west edges.
set die [$block getDieArea]
set depth [to_dbu $supply_pin_depth]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    $net setSpecial
    # The grid generator leaves pins 32 nm deep where straps meet the die
    # edge. They are replaced by deeper ones that a router at the top level
    # can land on.
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set pin_count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            set ends {}
            if {$layer eq "M7"} {
                if {[$wire yMin] <= [$die yMin]} {
                    lappend ends [list [$wire xMin] [$die yMin] [$wire xMax] [expr {[$die yMin] + $depth}]]
                }
                if {[$wire yMax] >= [$die yMax]} {
                    lappend ends [list [$wire xMin] [expr {[$die yMax] - $depth}] [$wire xMax] [$die yMax]]
                }
            } elseif {$layer eq "M6"} {
                if {[$wire xMin] <= [$die xMin]} {
                    lappend ends [list [$die xMin] [$wire yMin] [expr {[$die xMin] + $depth}] [$wire yMax]]
                }
                if {[$wire xMax] >= [$die xMax]} {
                    lappend ends [list [expr {[$die xMax] - $depth}] [$wire yMin] [$die xMax] [$wire yMax]]
                }
            }
            foreach end $ends {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] {*}$end
                $bpin setPlacementStatus FIRM
                incr pin_count
            }
        }
    }
    if {$pin_count == 0} {
        error "no $net_name strap reaches the die edge"
    }
    figure ${net_name}_supply_pins $pin_count
}

# The drop analysis of sign-off feeds a net at its pins on their highest layer
# alone, which would leave out the M6 pins. Every pin's centre is therefore
# written out as a feed point, in the form of the power sources setting.
set sources [open [file join $build_dir supply_sources.toml] w]
puts $sources "# Feed points at the supply pins, written by flow/pdn.tcl"
puts $sources {[power]}
foreach net_name {VDD VSS} {
    set points {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        lappend points [format {["%s", %.3f, %.3f]} [[$box getTechLayer] getName] \
            [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# TRACK SHARE
foreach layer_name {M4 M5 M6 M7} {
    lassign [grid_track_share $layer_name] share vdd_share vss_share track_count
    figure ${layer_name}_grid_track_share_pct [format "%.1f (VDD %.1f, VSS %.1f, of %d tracks)" \
        [expr {100 * $share}] [expr {100 * $vdd_share}] [expr {100 * $vss_share}] $track_count]
    if {$layer_name in {M6 M7} && $share > $grid_track_share_limit} {
        error "the grid takes [format %.1f [expr {100 * $share}]]% of the $layer_name tracks"
    }
}

# CHECKS
check_supplies
write_stage pdn

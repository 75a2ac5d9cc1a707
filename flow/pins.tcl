source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]

proc signal_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# WEST EDGE
# Link bits spread over the edge flit by flit from the south, so that the
# receive strip fills in bit order. Credit return and the receive clock and
# reset take the middle.
set flit_span [expr {($die_height - 2 * $pin_corner_avoidance) / 8}]
for {set flit 0} {$flit < 8} {incr flit} {
    set low [expr {$pin_corner_avoidance + $flit * $flit_span}]
    set_io_pin_constraint -pin_names [bus_bits link_data [expr {32 * $flit}] [expr {32 * $flit + 31}]] \
        -region left:$low-[expr {$low + $flit_span}]
}
set_io_pin_constraint -pin_names [concat [signal_ports link_valid] [signal_ports link_count*] \
    [signal_ports link_tail] [signal_ports link_vc*] [signal_ports credit_*] rx_clk rx_rst_n] \
    -region left:[expr {$die_height / 2 - 12}]-[expr {$die_height / 2 + 12}]

# NORTH EDGE
# The credit bus lands over the tracker, west of the memory column.
set column_left [to_um [[[lindex [instances_of $data_memory_master] 0] getBBox] xMin]]
set_io_pin_constraint -pin_names [signal_ports cbus_*] -region top:$pin_corner_avoidance-$column_left

# EAST EDGE
# Output word bits stand level with the memory that holds them, and the
# allocator and word control pins fill the rest of the edge.
set levels [dict create]
foreach memory [instances_of $data_memory_master] index {0 1 2 3} {
    set box [$memory getBBox]
    set span "[to_um [$box yMin]]-[to_um [$box yMax]]"
    dict lappend levels $span {*}[bus_bits xbar_data [expr {64 * $index}] [expr {64 * $index + 63}]]
}
dict for {span bits} $levels {
    set_io_pin_constraint -pin_names $bits -region right:$span
}
set_io_pin_constraint -pin_names [concat [signal_ports alloc_*] [signal_ports xbar_valid] \
    [signal_ports xbar_count*] [signal_ports xbar_tail] [signal_ports xbar_vc*]] -region right:*

# SOUTH EDGE
# The one edge without an interface takes the core clock and reset in its
# middle, so the tree starts central in x, and the scan and test pins, whose
# shift budget leaves time for the walk to their chains.
set_io_pin_constraint -pin_names {clk rst_n} \
    -region bottom:[expr {$die_width / 2 - 4}]-[expr {$die_width / 2 + 4}]
set_io_pin_constraint -pin_names [concat [signal_ports scan_*] test_mode] -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_avoidance

check_pin_sides
write_stage pins

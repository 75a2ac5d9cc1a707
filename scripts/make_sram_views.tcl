if {[llength $argv] != 1} {
    puts stderr "usage: tclsh make_sram_views.tcl OUTPUT_DIR"
    exit 1
}
set output_dir [lindex $argv 0]
file mkdir $output_dir

set generator "scripts/make_sram_views.tcl"

# MACROS
# Name, width and height in nm, word width. Every length below is in nm so
# that the grid arithmetic stays exact.
set macros {
    {sram2p_256x64 16720 42000 64}
    {sram2p_256x32  8360 42000 32}
}

# M4 PIN GRID
set track_pitch 48
set track_offset 12
set pin_width 24
set pin_length 192
set edge_margin 250

# Obstructions count as wide metal in the technology LEF, so they keep the
# wide-metal spacing of M4 from every pin shape.
set obs_clearance 72

# POWER STRIPES
set stripe_width 96
set stripe_pitch 768
set stripe_left 480
set stripe_right_margin 48

# TIMING AND POWER
set clock_to_output 218.0
set setup_time 50.0
set hold_time 50.0
set clock_capacitance 4.0
set input_capacitance 1.0
set output_max_capacitance 46.08

# Leakage scales the kit's 256 x 32 memory per bit. Access energy is chosen
# so that one read and one write every 900 MHz cycle, with leakage, use the
# power assumed for the grid (4.0 mW for 256 x 64, 2.5 mW for 256 x 32).
set leakage_per_bit_uw [expr {128.9 / 8192.0}]
set clock_frequency_ghz 0.9
set assumed_power_mw [dict create 64 4.0 32 2.5]

proc um {nm} {
    return [format %.3f [expr {$nm / 1000.0}]]
}

proc pin_groups {word_width} {
    set outputs {}
    set data {}
    set write_controls {}
    set read_controls {}
    for {set bit 0} {$bit < $word_width} {incr bit} {
        lappend outputs [list "rd_out\[$bit\]" OUTPUT]
        lappend data [list "wd_in\[$bit\]" INPUT]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend write_controls [list "wr_addr_in\[$bit\]" INPUT]
    }
    lappend write_controls {wr_en_in INPUT}
    lappend read_controls {rd_en_in INPUT}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend read_controls [list "rd_addr_in\[$bit\]" INPUT]
    }
    return [list $outputs $data $write_controls {{clk INPUT}} $read_controls]
}

# Pin centers sit on M4 tracks at one pitch, with one empty slot between
# groups, centered on the edge.
proc place_pins {groups height} {
    global track_pitch track_offset edge_margin
    set slots -1
    foreach group $groups {
        incr slots [expr {[llength $group] + 1}]
    }
    set pitch_tracks [expr {($height - 2 * $edge_margin) / ($slots - 1) / $track_pitch}]
    if {$pitch_tracks < 1} {
        error "pins do not fit on a [um $height] um edge"
    }
    set pitch [expr {$pitch_tracks * $track_pitch}]
    set span [expr {($slots - 1) * $pitch}]
    set first_track [expr {round((($height - $span) / 2.0 - $track_offset) / $track_pitch)}]
    set center [expr {$track_offset + $first_track * $track_pitch}]

    set placed {}
    foreach group $groups {
        foreach pin $group {
            lappend placed [concat $pin $center]
            incr center $pitch
        }
        incr center $pitch
    }
    return [list $pitch $placed]
}

proc power_stripes {height} {
    global stripe_width stripe_pitch
    set stripes {}
    foreach {net start} {VSS 0 VDD 384} {
        for {set bottom $start} {$bottom + $stripe_width <= $height} {incr bottom $stripe_pitch} {
            lappend stripes [list $net $bottom]
        }
    }
    return $stripes
}

# Rectangles covering a vertical strip of the macro less a list of keep-out
# rectangles, built as horizontal bands and then joined where neighbouring
# bands match.
proc complement {left right height keepouts} {
    set edges [list 0 $height]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        lappend edges $y0 $y1
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set open [dict create]
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set covered {}
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $bottom && $y1 >= $top} {
                lappend covered [list $x0 $x1]
            }
        }
        set covered [lsort -integer -index 0 $covered]
        set free {}
        set cursor $left
        foreach span $covered {
            lassign $span x0 x1
            if {$x0 > $cursor} {
                lappend free [list $cursor $x0]
            }
            if {$x1 > $cursor} {
                set cursor $x1
            }
        }
        if {$cursor < $right} {
            lappend free [list $cursor $right]
        }

        set still_open [dict create]
        foreach span $free {
            lassign $span x0 x1
            set key "$x0 $x1"
            if {[dict exists $open $key]} {
                set index [dict get $open $key]
                lset rects $index 3 $top
            } else {
                set index [llength $rects]
                lappend rects [list $x0 $bottom $x1 $top]
            }
            dict set still_open $key $index
        }
        set open $still_open
    }
    return $rects
}

# LEF
proc write_lef {path name width height word_width} {
    global generator pin_width pin_length obs_clearance
    global stripe_width stripe_left stripe_right_margin

    lassign [place_pins [pin_groups $word_width] $height] pitch pins
    set stripes [power_stripes $height]
    set stripe_right [expr {$width - $stripe_right_margin}]
    set pin_strip [expr {$pin_length + $obs_clearance}]
    set stripe_strip [expr {$stripe_left - $obs_clearance}]

    set lines {}
    lappend lines "# Generated by $generator"
    lappend lines "VERSION 5.8 ;"
    lappend lines "BUSBITCHARS \"\[\]\" ;"
    lappend lines "DIVIDERCHAR \"/\" ;"
    lappend lines ""
    lappend lines "MACRO $name"
    lappend lines "  CLASS BLOCK ;"
    lappend lines "  ORIGIN 0 0 ;"
    lappend lines "  FOREIGN $name 0 0 ;"
    lappend lines "  SIZE [um $width] BY [um $height] ;"
    lappend lines "  SYMMETRY X Y R90 ;"

    set pin_keepouts {}
    foreach pin $pins {
        lassign $pin pin_name direction center
        set bottom [expr {$center - $pin_width / 2}]
        set top [expr {$bottom + $pin_width}]
        lappend lines "  PIN $pin_name"
        lappend lines "    DIRECTION $direction ;"
        lappend lines "    USE SIGNAL ;"
        lappend lines "    PORT"
        lappend lines "      LAYER M4 ;"
        lappend lines "        RECT 0.000 [um $bottom] [um $pin_length] [um $top] ;"
        lappend lines "    END"
        lappend lines "  END $pin_name"
        lappend pin_keepouts [list 0 [expr {max($bottom - $obs_clearance, 0)}] \
            $pin_strip [expr {min($top + $obs_clearance, $height)}]]
    }

    set stripe_keepouts {}
    foreach {net use} {VDD POWER VSS GROUND} {
        lappend lines "  PIN $net"
        lappend lines "    DIRECTION INOUT ;"
        lappend lines "    USE $use ;"
        lappend lines "    PORT"
        lappend lines "      LAYER M4 ;"
        foreach stripe $stripes {
            lassign $stripe stripe_net bottom
            if {$stripe_net ne $net} {
                continue
            }
            set top [expr {$bottom + $stripe_width}]
            lappend lines "        RECT [um $stripe_left] [um $bottom] [um $stripe_right] [um $top] ;"
            lappend stripe_keepouts [list $stripe_strip \
                [expr {max($bottom - $obs_clearance, 0)}] \
                $width [expr {min($top + $obs_clearance, $height)}]]
        }
        lappend lines "    END"
        lappend lines "  END $net"
    }

    lappend lines "  OBS"
    foreach layer {M1 M2 M3} {
        lappend lines "    LAYER $layer ;"
        lappend lines "      RECT 0.000 0.000 [um $width] [um $height] ;"
    }
    lappend lines "    LAYER M4 ;"
    set blockages [concat \
        [complement 0 $pin_strip $height $pin_keepouts] \
        [list [list $pin_strip 0 $stripe_strip $height]] \
        [complement $stripe_strip $width $height $stripe_keepouts]]
    foreach box $blockages {
        lassign $box x0 y0 x1 y1
        lappend lines "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
    lappend lines "  END"
    lappend lines "END $name"
    lappend lines ""
    lappend lines "END LIBRARY"

    write_lines $path $lines
    return $pitch
}

# LIBERTY
proc constraint_group {timing_type value} {
    set lines {}
    lappend lines "        timing () {"
    lappend lines "            related_pin : \"clk\" ;"
    lappend lines "            timing_type : $timing_type ;"
    foreach edge {rise_constraint fall_constraint} {
        lappend lines "            $edge (constraint_2x2) {"
        lappend lines "                index_1 (\"5, 320\") ;"
        lappend lines "                index_2 (\"5, 320\") ;"
        lappend lines "                values (\"$value, $value\", \"$value, $value\") ;"
        lappend lines "            }"
    }
    lappend lines "        }"
    return $lines
}

proc input_group {kind pin_name bus_type extra} {
    global input_capacitance setup_time hold_time
    set lines {}
    lappend lines "    $kind ($pin_name) {"
    if {$bus_type ne ""} {
        lappend lines "        bus_type : $bus_type ;"
    }
    lappend lines "        direction : input ;"
    lappend lines "        capacitance : [format %.3f $input_capacitance] ;"
    foreach line $extra {
        lappend lines $line
    }
    foreach line [constraint_group setup_rising [format %.1f $setup_time]] {
        lappend lines $line
    }
    foreach line [constraint_group hold_rising [format %.1f $hold_time]] {
        lappend lines $line
    }
    lappend lines "    }"
    return $lines
}

proc clock_energy {when energy} {
    set value [format %.1f $energy]
    set lines {}
    lappend lines "        internal_power () {"
    lappend lines "            when : \"$when\" ;"
    lappend lines "            rise_power (energy_2) {"
    lappend lines "                index_1 (\"5, 320\") ;"
    lappend lines "                values (\"$value, $value\") ;"
    lappend lines "            }"
    lappend lines "            fall_power (energy_2) {"
    lappend lines "                index_1 (\"5, 320\") ;"
    lappend lines "                values (\"0.0, 0.0\") ;"
    lappend lines "            }"
    lappend lines "        }"
    return $lines
}

proc write_liberty {path name width height word_width} {
    global generator clock_to_output clock_capacitance output_max_capacitance
    global leakage_per_bit_uw clock_frequency_ghz assumed_power_mw

    set area [format %.3f [expr {$width * $height / 1.0e6}]]
    set leakage_uw [expr {$leakage_per_bit_uw * 256 * $word_width}]
    set cycle_energy_fj [expr {([dict get $assumed_power_mw $word_width] * 1000.0 - $leakage_uw) / $clock_frequency_ghz}]
    set access_energy_fj [expr {$cycle_energy_fj / 2.0}]
    set delay [format %.1f $clock_to_output]
    set data_type "${name}_data"
    set address_type "${name}_address"

    set lines {}
    lappend lines "/* Generated by $generator */"
    lappend lines "library ($name) {"
    lappend lines "    technology (cmos) ;"
    lappend lines "    delay_model : table_lookup ;"
    lappend lines "    time_unit : \"1ps\" ;"
    lappend lines "    voltage_unit : \"1V\" ;"
    lappend lines "    current_unit : \"1mA\" ;"
    lappend lines "    leakage_power_unit : \"1uW\" ;"
    lappend lines "    pulling_resistance_unit : \"1kohm\" ;"
    lappend lines "    capacitive_load_unit (1, ff) ;"
    lappend lines "    nom_process : 1 ;"
    lappend lines "    nom_temperature : 25 ;"
    lappend lines "    nom_voltage : 0.7 ;"
    lappend lines "    operating_conditions (typical_0p70v_25c) {"
    lappend lines "        process : 1 ;"
    lappend lines "        temperature : 25 ;"
    lappend lines "        voltage : 0.7 ;"
    lappend lines "    }"
    lappend lines "    default_operating_conditions : typical_0p70v_25c ;"
    lappend lines "    default_max_transition : 320 ;"
    lappend lines "    default_fanout_load : 1 ;"
    lappend lines "    input_threshold_pct_rise : 50 ;"
    lappend lines "    input_threshold_pct_fall : 50 ;"
    lappend lines "    output_threshold_pct_rise : 50 ;"
    lappend lines "    output_threshold_pct_fall : 50 ;"
    lappend lines "    slew_lower_threshold_pct_rise : 10 ;"
    lappend lines "    slew_lower_threshold_pct_fall : 10 ;"
    lappend lines "    slew_upper_threshold_pct_rise : 90 ;"
    lappend lines "    slew_upper_threshold_pct_fall : 90 ;"
    lappend lines "    slew_derate_from_library : 1 ;"
    lappend lines ""
    lappend lines "    lu_table_template (delay_2x2) {"
    lappend lines "        variable_1 : input_net_transition ;"
    lappend lines "        variable_2 : total_output_net_capacitance ;"
    lappend lines "        index_1 (\"5, 320\") ;"
    lappend lines "        index_2 (\"1, 46.08\") ;"
    lappend lines "    }"
    lappend lines "    lu_table_template (transition_1) {"
    lappend lines "        variable_1 : total_output_net_capacitance ;"
    lappend lines "        index_1 (\"1, 46.08\") ;"
    lappend lines "    }"
    lappend lines "    lu_table_template (constraint_2x2) {"
    lappend lines "        variable_1 : related_pin_transition ;"
    lappend lines "        variable_2 : constrained_pin_transition ;"
    lappend lines "        index_1 (\"5, 320\") ;"
    lappend lines "        index_2 (\"5, 320\") ;"
    lappend lines "    }"
    lappend lines "    power_lut_template (energy_2) {"
    lappend lines "        variable_1 : input_transition_time ;"
    lappend lines "        index_1 (\"5, 320\") ;"
    lappend lines "    }"
    lappend lines ""
    foreach {type_name bits} [list $data_type $word_width $address_type 8] {
        lappend lines "    type ($type_name) {"
        lappend lines "        base_type : array ;"
        lappend lines "        data_type : bit ;"
        lappend lines "        bit_width : $bits ;"
        lappend lines "        bit_from : [expr {$bits - 1}] ;"
        lappend lines "        bit_to : 0 ;"
        lappend lines "        downto : true ;"
        lappend lines "    }"
    }
    lappend lines ""
    lappend lines "    cell ($name) {"
    set body {}
    lappend body "    area : $area ;"
    lappend body "    interface_timing : true ;"
    lappend body "    cell_leakage_power : [format %.3f $leakage_uw] ;"
    lappend body "    memory () {"
    lappend body "        type : ram ;"
    lappend body "        address_width : 8 ;"
    lappend body "        word_width : $word_width ;"
    lappend body "    }"

    # Clock
    lappend body "    pin (clk) {"
    lappend body "        direction : input ;"
    lappend body "        clock : true ;"
    lappend body "        capacitance : [format %.3f $clock_capacitance] ;"
    foreach {when accesses} {
        "rd_en_in & wr_en_in" 2
        "rd_en_in & !wr_en_in" 1
        "!rd_en_in & wr_en_in" 1
        "!rd_en_in & !wr_en_in" 0
    } {
        foreach line [clock_energy $when [expr {$accesses * $access_energy_fj}]] {
            lappend body $line
        }
    }
    lappend body "    }"

    # Read port
    lappend body "    bus (rd_out) {"
    lappend body "        bus_type : $data_type ;"
    lappend body "        direction : output ;"
    lappend body "        max_capacitance : [format %.2f $output_max_capacitance] ;"
    lappend body "        memory_read () {"
    lappend body "            address : rd_addr_in ;"
    lappend body "        }"
    lappend body "        timing () {"
    lappend body "            related_pin : \"clk\" ;"
    lappend body "            timing_type : rising_edge ;"
    lappend body "            timing_sense : non_unate ;"
    foreach edge {cell_rise cell_fall} {
        lappend body "            $edge (delay_2x2) {"
        lappend body "                index_1 (\"5, 320\") ;"
        lappend body "                index_2 (\"1, 46.08\") ;"
        lappend body "                values (\"$delay, $delay\", \"$delay, $delay\") ;"
        lappend body "            }"
    }
    foreach edge {rise_transition fall_transition} {
        lappend body "            $edge (transition_1) {"
        lappend body "                index_1 (\"1, 46.08\") ;"
        lappend body "                values (\"10.0, 60.0\") ;"
        lappend body "            }"
    }
    lappend body "        }"
    lappend body "    }"
    foreach line [input_group pin rd_en_in "" {}] {
        lappend body $line
    }
    foreach line [input_group bus rd_addr_in $address_type {}] {
        lappend body $line
    }

    # Write port
    foreach line [input_group pin wr_en_in "" {}] {
        lappend body $line
    }
    foreach line [input_group bus wr_addr_in $address_type {}] {
        lappend body $line
    }
    set write_group [list \
        "        memory_write () {" \
        "            address : wr_addr_in ;" \
        "            clocked_on : \"clk\" ;" \
        "        }"]
    foreach line [input_group bus wd_in $data_type $write_group] {
        lappend body $line
    }
    foreach line $body {
        lappend lines "    $line"
    }
    lappend lines "    }"
    lappend lines "}"

    write_lines $path $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    fconfigure $channel -translation lf -encoding utf-8
    puts $channel [join $lines "\n"]
    close $channel
}

# OUTPUT
foreach macro $macros {
    lassign $macro name width height word_width
    set pitch [write_lef [file join $output_dir $name.lef] $name $width $height $word_width]
    write_liberty [file join $output_dir $name.lib] $name $width $height $word_width
    puts "$name: [um $width] x [um $height] um, pin pitch [um $pitch] um"
}

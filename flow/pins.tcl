source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]

# START OF THE RELEASE
# The abstract is kept as released: every pin goes back where the committed
# DEF has it, and the outline must be the DEF's. A port that the RTL adds,
# drops or turns around stops the flow here, since the switch's pins would
# no longer match the block's. The DEF's memories are there for sign-off's
# comparison alone and are not read.
set stream [open $env(PIN_DEF)]
set tokens [regexp -all -inline {[^\s()]+|[()]} [regsub -all -line {^\s*#.*$} [read $stream] ""]]
close $stream

proc point {index} {
    upvar tokens tokens
    if {[lindex $tokens $index] ne "(" || [lindex $tokens $index+3] ne ")"
        || ![string is integer -strict [lindex $tokens $index+1]] || ![string is integer -strict [lindex $tokens $index+2]]} {
        error "$::env(PIN_DEF): no point at '[lrange $tokens $index $index+3]'"
    }
    return [lrange $tokens $index+1 $index+2]
}

set start_design ""
set start_units ""
set start_die ""
set start_rows {}
set start_pins [dict create]
set start_pin_count ""
set index 0
while {$index < [llength $tokens]} {
    switch -- [lindex $tokens $index] {
        DESIGN {
            set start_design [lindex $tokens $index+1]
        }
        UNITS {
            set start_units [lindex $tokens $index+3]
        }
        DIEAREA {
            if {[lindex $tokens $index+9] ne ";"} {
                error "$env(PIN_DEF): the die area is not a rectangle"
            }
            set start_die [concat [point [expr {$index + 1}]] [point [expr {$index + 5}]]]
        }
        ROW {
            lappend start_rows [lrange $tokens $index+1 $index+12]
        }
        END {
            incr index
        }
        PINS {
            set start_pin_count [lindex $tokens $index+1]
            incr index 3
            while {[lindex $tokens $index] eq "-"} {
                set name [lindex $tokens $index+1]
                if {[dict exists $start_pins $name]} {
                    error "$env(PIN_DEF): pin $name is given twice"
                }
                set pin [dict create direction "" ports {}]
                set port ""
                incr index 2
                while {[lindex $tokens $index] eq "+"} {
                    set key [lindex $tokens $index+1]
                    switch -- $key {
                        NET - DIRECTION - USE {
                            dict set pin [string tolower $key] [lindex $tokens $index+2]
                            incr index 3
                        }
                        SPECIAL {
                            incr index 2
                        }
                        PORT {
                            if {$port ne ""} {
                                dict lappend pin ports $port
                            }
                            set port [dict create shapes {} status "" origin ""]
                            incr index 2
                        }
                        LAYER {
                            if {$port eq ""} {
                                set port [dict create shapes {} status "" origin ""]
                            }
                            dict lappend port shapes [concat [lindex $tokens $index+2] \
                                [point [expr {$index + 3}]] [point [expr {$index + 7}]]]
                            incr index 11
                        }
                        PLACED - FIXED - COVER {
                            if {$port eq ""} {
                                error "$env(PIN_DEF): pin $name is placed before it has a shape"
                            }
                            if {[lindex $tokens $index+6] ne "N"} {
                                error "$env(PIN_DEF): pin $name is placed [lindex $tokens $index+6], and only N is read"
                            }
                            dict set port status $key
                            dict set port origin [point [expr {$index + 2}]]
                            incr index 7
                        }
                        default {
                            error "$env(PIN_DEF): pin $name has '+ $key', which is not read"
                        }
                    }
                }
                if {[lindex $tokens $index] ne ";"} {
                    error "$env(PIN_DEF): pin $name does not end at '[lindex $tokens $index]'"
                }
                if {$port ne ""} {
                    dict lappend pin ports $port
                }
                if {![llength [dict get $pin ports]]} {
                    error "$env(PIN_DEF): pin $name has no shape"
                }
                foreach port [dict get $pin ports] {
                    if {[dict get $port origin] eq "" || ![llength [dict get $port shapes]]} {
                        error "$env(PIN_DEF): pin $name has a port without a shape or a place"
                    }
                }
                dict set start_pins $name $pin
                incr index
            }
            if {[lrange $tokens $index $index+1] ne {END PINS}} {
                error "$env(PIN_DEF): the pins end at '[lindex $tokens $index]'"
            }
            incr index
        }
    }
    incr index
}
if {$start_pin_count ne [dict size $start_pins]} {
    error "$env(PIN_DEF): PINS gives $start_pin_count pins, and [dict size $start_pins] were read"
}

# OUTLINE
# The floorplan builds the die and core from the frozen outline in the
# settings, and both must be the start's. The start's core is the bounding
# box of its rows, as in the database.
if {$start_design ne [$block getName] || $start_units != [$block getDbUnitsPerMicron]} {
    error "$env(PIN_DEF) holds design $start_design in units of 1/$start_units um,\
        not [$block getName] in 1/[$block getDbUnitsPerMicron] um"
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$die_box ne $start_die} {
    error "the floorplan's die area ($die_box) is not the start's ($start_die)"
}
if {![llength $start_rows]} {
    error "$env(PIN_DEF) has no rows"
}
set start_core {}
foreach row $start_rows {
    lassign $row row_name site_name x y orient do columns by lines step step_x step_y
    set site ""
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $site_name]
        if {$site ne "NULL"} {
            break
        }
    }
    if {$site eq "NULL" || $do ne "DO" || $by ne "BY" || $step ne "STEP"} {
        error "$env(PIN_DEF): row $row_name is not read"
    }
    set box [list $x $y [expr {$x + ($columns - 1) * $step_x + [$site getWidth]}] \
        [expr {$y + ($lines - 1) * $step_y + [$site getHeight]}]]
    if {![llength $start_core]} {
        set start_core $box
    } else {
        set start_core [list [expr {min([lindex $start_core 0], [lindex $box 0])}] \
            [expr {min([lindex $start_core 1], [lindex $box 1])}] \
            [expr {max([lindex $start_core 2], [lindex $box 2])}] [expr {max([lindex $start_core 3], [lindex $box 3])}]]
    }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$core_box ne $start_core} {
    error "the floorplan's core ($core_box) is not the start's ($start_core)"
}
figure outline "die $die_box, core $core_box, as the start"

# PORTS AGAINST THE START
set missing {}
set turned {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $start_pins $name]} {
        lappend missing $name
    } elseif {[dict get $start_pins $name direction] ne [$bterm getIoType]} {
        lappend turned "$name [$bterm getIoType], not [dict get $start_pins $name direction]"
    }
}
set extra {}
foreach name [dict keys $start_pins] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend extra $name
    }
}
set faults {}
if {[llength $missing]} {
    lappend faults "ports without a pin in the start: [join $missing {, }]"
}
if {[llength $extra]} {
    lappend faults "pins of the start that the design lacks: [join $extra {, }]"
}
if {[llength $turned]} {
    lappend faults "ports turned around: [join $turned {, }]"
}
if {[llength $faults]} {
    error "the design's ports and $env(PIN_DEF) differ. [join $faults {. }]"
}

# PLACEMENT
# Shapes are given from their pin's origin, in orientation N. The supply
# pins were cut at the strap ends by the grid stage, so they are compared
# with the start instead of placed. A supply pin moved off its strap end
# would leave that strap unfed.
proc start_shapes {pin} {
    set shapes {}
    foreach port [dict get $pin ports] {
        lassign [dict get $port origin] x y
        foreach shape [dict get $port shapes] {
            lassign $shape layer x1 y1 x2 y2
            lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return [lsort $shapes]
}

set tech [ord::get_db_tech]
set placed 0
set shape_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin [dict get $start_pins $name]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set wanted [start_shapes $pin]
        set unwanted {}
        foreach shape $shapes {
            if {$shape ni $wanted} {
                lappend unwanted $shape
            }
        }
        set lacking {}
        foreach shape $wanted {
            if {$shape ni $shapes} {
                lappend lacking $shape
            }
        }
        if {[llength $unwanted] || [llength $lacking]} {
            error "supply pin $name: the grid has [llength $unwanted] shapes that the start lacks, such as\
                '[lindex $unwanted 0]', and lacks [llength $lacking] of the start's, such as '[lindex $lacking 0]'"
        }
        incr shape_count [llength $shapes]
        continue
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach port [dict get $pin ports] {
        lassign [dict get $port origin] x y
        set bpin [odb::dbBPin_create $bterm]
        foreach shape [dict get $port shapes] {
            lassign $shape layer_name x1 y1 x2 y2
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "pin $name: the start puts it on $layer_name, which the technology lacks"
            }
            odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            incr shape_count
        }
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM COVER COVER} [dict get $port status]]
    }
    incr placed
}
figure pins_from_start "$placed signal pins placed, [llength [$block getBTerms]] pins with $shape_count shapes"

check_pin_sides
write_stage pins

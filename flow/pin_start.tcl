read_db $env(PIN_START_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The DEF is written by hand, because the database's own writer would add
# the nets of the ports. It holds the outline, the memories and the pins.
set stream [open $env(PIN_START_DEF) w]
puts $stream "# Outline, memories and pins of release $env(PIN_START_RELEASE) (commit $env(PIN_START_COMMIT)),\
    written by flow/pin_start.tcl from its routed database"
puts $stream "VERSION 5.8 ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DESIGN [$block getName] ;"
puts $stream "UNITS DISTANCE MICRONS $units ;"

# OUTLINE
set die [$block getDieArea]
puts $stream "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set row_count 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {[$row getDirection] eq "HORIZONTAL"} {
        set repeat "DO [$row getSiteCount] BY 1 STEP [$row getSpacing] 0"
    } else {
        set repeat "DO 1 BY [$row getSiteCount] STEP 0 [$row getSpacing]"
    }
    puts $stream "ROW [$row getName] [[$row getSite] getName] $x $y [dict get $def_orient [$row getOrient]] $repeat ;"
    incr row_count
}
if {$row_count == 0} {
    error "$env(PIN_START_DB) has no rows"
}

# MEMORIES
# Sign-off's comparison with the start reads a netlist from it and stops on
# one without a cell, so the memories go with the pins. The pins stage does
# not read them.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {![llength $macros]} {
    error "$env(PIN_START_DB) has no memories"
}
puts $stream "\nCOMPONENTS [llength $macros] ;"
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "memory [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    puts $stream "    - [$inst getName] [[$inst getMaster] getName] + FIXED ( $x $y ) [dict get $def_orient [$inst getOrient]] ;"
}
puts $stream "END COMPONENTS"

# PINS
# Each pin is written as OpenROAD writes it: one PORT for each piece, placed
# at the piece's centre.
set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
puts $stream "\nPINS [llength $bterms] ;"
set shape_count 0
foreach bterm $bterms {
    set name [$bterm getName]
    set line "    - $name + NET [[$bterm getNet] getName]"
    if {[$bterm isSpecial]} {
        append line " + SPECIAL"
    }
    puts $stream "$line + DIRECTION [$bterm getIoType] + USE [$bterm getSigType]"
    set ports {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch [$bpin getPlacementStatus] {
            PLACED {set status PLACED}
            FIRM - LOCKED {set status FIXED}
            COVER {set status COVER}
            default {error "pin $name is [$bpin getPlacementStatus], not placed"}
        }
        set port "      + PORT"
        foreach shape [$bpin getBoxes] {
            append port "\n        + LAYER [[$shape getTechLayer] getName]\
                ( [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] )\
                ( [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}] )"
            incr shape_count
        }
        append port "\n        + $status ( $x $y ) N"
        lappend ports $port
    }
    if {![llength $ports]} {
        error "pin $name has no shape"
    }
    puts $stream "[join $ports \n] ;"
}
puts $stream "END PINS\n\nEND DESIGN"
close $stream

puts "pin_start: [llength $bterms] pins with $shape_count shapes, $row_count rows and [llength $macros] memories\
    written to $env(PIN_START_DEF)"

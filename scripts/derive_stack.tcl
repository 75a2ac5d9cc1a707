set kit_dir [file join [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set out_dir [file normalize [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "build/platform"}]]

# Layers above M7, with the cuts that reach them. The GDS numbers are those of
# the kit's KLayout layer map.
set removed_layers {V7 M8 V8 M9 V9 Pad}
set removed_gds_layers {75 80 85 90 95}
set kept_routing_layers {M1 M2 M3 M4 M5 M6 M7}

set flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set corners {SS TT FF}
set liberty_groups {
    AO     211120 .gz
    INVBUF 220122 .gz
    OA     211120 .gz
    SIMPLE 211120 .gz
    SEQ    220123 {}
}
set macros {fakeram7_256x32}

file delete -force $out_dir
file mkdir $out_dir [file join $out_dir lib]

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Some of the kit's files are links to newer releases: copy what they point at.
proc copy_resolved {source target} {
    while {[file type $source] eq "link"} {
        set source [file join [file dirname $source] [file readlink $source]]
    }
    file copy $source $target
}

proc fail {message} {
    puts stderr "derive_stack: $message"
    exit 1
}

# LEF BLOCKS
# Splits LEF text into top-level pieces: {kind name lines}. Blocks that end
# with "END name" are LAYER, VIA, VIARULE, SITE, MACRO, UNITS and
# PROPERTYDEFINITIONS; everything else is kept as loose lines.
proc lef_pieces {text} {
    set pieces {}
    set loose {}
    set block {}
    set kind ""
    set name ""
    foreach line [split $text "\n"] {
        if {$kind ne ""} {
            lappend block $line
            if {[regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*$" $line]} {
                lappend pieces [list $kind $name $block]
                set kind ""
            }
            continue
        }
        if {[regexp {^\s*(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)} $line -> kind name]
            || [regexp {^\s*(UNITS|PROPERTYDEFINITIONS)\s*$} $line -> kind]} {
            if {$kind in {UNITS PROPERTYDEFINITIONS}} {
                set name $kind
            }
            if {[llength $loose]} {
                lappend pieces [list loose "" $loose]
                set loose {}
            }
            set block [list $line]
            continue
        }
        lappend loose $line
    }
    if {$kind ne ""} {
        fail "LEF block $kind $name has no END"
    }
    if {[llength $loose]} {
        lappend pieces [list loose "" $loose]
    }
    return $pieces
}

proc layers_named {lines} {
    set names {}
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend names $layer
        }
    }
    return $names
}

# A piece goes when it is a removed layer or a via or rule on one.
proc piece_removed {piece} {
    global removed_layers
    lassign $piece kind name lines
    if {$kind eq "LAYER" && $name in $removed_layers} {
        return 1
    }
    foreach layer [layers_named $lines] {
        if {$layer in $removed_layers} {
            return 1
        }
    }
    return 0
}

# TECHNOLOGY LEF
set kept {}
set dropped {}
foreach piece [lef_pieces [read_file [file join $kit_dir lef asap7_tech_1x_201209.lef]]] {
    if {[piece_removed $piece]} {
        lappend dropped "[lindex $piece 0] [lindex $piece 1]"
    } else {
        lappend kept [join [lindex $piece 2] "\n"]
    }
}
write_file [file join $out_dir tech.lef] [join $kept "\n"]
puts "tech.lef: dropped [join $dropped {, }]"

# CELL LEF
# The three flavours go into one file with the header and SITE of the first.
set header {}
set cell_macros {}
foreach flavour $flavours {
    set path [file join $kit_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    foreach piece [lef_pieces [read_file $path]] {
        lassign $piece kind name lines
        if {[piece_removed $piece]} {
            fail "[file tail $path]: $kind $name uses a removed layer"
        }
        if {$kind eq "MACRO"} {
            lappend cell_macros [join $lines "\n"]
            continue
        }
        if {$flavour ne [lindex $flavours 0]} {
            continue
        }
        foreach line $lines {
            if {![regexp {^\s*END\s+LIBRARY} $line]} {
                lappend header $line
            }
        }
    }
}
write_file [file join $out_dir cells.lef] "[join $header "\n"]\n[join $cell_macros "\n\n"]\n\nEND LIBRARY\n"
puts "cells.lef: [llength $cell_macros] cells of flavours $flavours"

# MACRO VIEWS
foreach macro $macros {
    set path [file join $kit_dir lef $macro.lef]
    foreach piece [lef_pieces [read_file $path]] {
        if {[piece_removed $piece]} {
            fail "$macro.lef: [lindex $piece 0] [lindex $piece 1] uses a removed layer"
        }
    }
    copy_resolved $path [file join $out_dir $macro.lef]
    copy_resolved [file join $kit_dir lib NLDM $macro.lib] [file join $out_dir lib $macro.lib]
}

# LIBERTY
set libraries [dict create]
foreach corner $corners {
    foreach flavour $flavours {
        set vt [dict get $vt_names $flavour]
        foreach {group date suffix} $liberty_groups {
            set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$suffix
            copy_resolved [file join $kit_dir lib NLDM $name] [file join $out_dir lib $name]
            dict lappend libraries $corner [file join $out_dir lib $name]
        }
    }
}

# ROUTING TRACKS
set tracks {}
foreach line [split [read_file [file join $kit_dir openRoad make_tracks.tcl]] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer ni $kept_routing_layers} {
        continue
    }
    lappend tracks $line
}
write_file [file join $out_dir make_tracks.tcl] [join $tracks "\n"]

# LAYER RC
set rc {}
foreach line [split [read_file [file join $kit_dir setRC.tcl]] "\n"] {
    if {[regexp {\-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
        continue
    }
    lappend rc $line
}
write_file [file join $out_dir setRC.tcl] [join $rc "\n"]

# KLAYOUT TECHNOLOGY
# The layer map keeps every entry but those of the removed layers, and the
# technology reads this folder's LEF by absolute path, so that a DEF streamed
# from any folder finds its vias.
proc names_removed_layer {text} {
    global removed_layers
    foreach name [regexp -all -inline {[A-Za-z][A-Za-z0-9]*} $text] {
        if {$name in $removed_layers} {
            return 1
        }
    }
    return 0
}

set technology {}
foreach line [split [read_file [file join $kit_dir KLayout asap7.lyt]] "\n"] {
    if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>)$} $line -> before entries after]} {
        set kept_entries {}
        foreach entry [split $entries {;}] {
            if {![names_removed_layer [lindex [split $entry :] 0]]} {
                lappend kept_entries $entry
            }
        }
        set line "$before[join $kept_entries {;}]$after"
    } elseif {[regexp {<(connection|symbols)>([^<]*)<} $line -> tag content]} {
        if {[names_removed_layer [regsub -all {'[^']*'} $content ""]]} {
            continue
        }
    } elseif {[regexp {^(\s*)<lef-files>} $line -> indent]} {
        set line "$indent<lef-files>[file join $out_dir tech.lef]</lef-files>"
    } elseif {[regexp {^(\s*)<base-path>} $line -> indent]} {
        set line "$indent<base-path>$out_dir</base-path>"
    }
    lappend technology $line
}
write_file [file join $out_dir asap7.lyt] [join $technology "\n"]

# Display properties go with their GDS layer.
set properties [read_file [file join $kit_dir KLayout asap7.lyp]]
set gds_pattern "<source>([join $removed_gds_layers |])/\[0-9\]+@"
set kept_properties {}
foreach block [regexp -all -inline {<properties>.*?</properties>} $properties] {
    if {![regexp $gds_pattern $block]} {
        lappend kept_properties $block
    }
}
regexp {^(.*?<layer-properties>)} $properties -> opening
regexp {.*</properties>(.*)$} $properties -> closing
write_file [file join $out_dir asap7.lyp] "$opening\n [join $kept_properties "\n "]$closing"

# RESIDUE CHECK
# No derived file may still name a removed layer or its GDS number.
set word_pattern "\\m([join $removed_layers |])\\M"
foreach file {tech.lef cells.lef make_tracks.tcl setRC.tcl} {
    foreach line [split [read_file [file join $out_dir $file]] "\n"] {
        if {![regexp {^\s*#} $line] && [regexp $word_pattern $line]} {
            fail "$file still names a removed layer: $line"
        }
    }
}
set map_pattern "'([join $removed_layers |])\[ .:\]"
set connection_pattern "<(connection|symbols)>\[^<\]*\\m([join $removed_layers |])\\M"
foreach file {asap7.lyt asap7.lyp} {
    set text [read_file [file join $out_dir $file]]
    foreach pattern [list $map_pattern $connection_pattern $gds_pattern] {
        if {[regexp $pattern $text]} {
            fail "$file still holds a removed layer"
        }
    }
}

# FLOW SETTINGS
set settings "set platform_dir $out_dir\n"
append settings "set platform_tech_lef [file join $out_dir tech.lef]\n"
append settings "set platform_cell_lef [file join $out_dir cells.lef]\n"
append settings "set platform_macro_lefs \[list [lmap macro $macros {file join $out_dir $macro.lef}]\]\n"
append settings "set platform_macro_libs \[list [lmap macro $macros {file join $out_dir lib $macro.lib}]\]\n"
foreach corner $corners {
    append settings "set platform_libs($corner) \[list [dict get $libraries $corner]\]\n"
}
append settings "set platform_tracks [file join $out_dir make_tracks.tcl]\n"
append settings "set platform_rc [file join $out_dir setRC.tcl]\n"
append settings "set platform_site asap7sc7p5t\n"
append settings "set platform_routing_layers {$kept_routing_layers}\n"
write_file [file join $out_dir platform.tcl] $settings

# READ-BACK CHECK
# Only OpenROAD can tell whether the derived files load. Under tclsh the
# stamp file is not written, so a build that needs it stops.
if {[info commands read_lef] eq ""} {
    puts stderr "derive_stack: not checked (run under openroad to read the result back)"
    exit 0
}

source [file join $out_dir platform.tcl]
read_lef $platform_tech_lef
read_lef $platform_cell_lef
foreach lef $platform_macro_lefs {
    read_lef $lef
}
# Every corner is read into one session, as a parse check only: sign-off
# loads one corner a session. The kit's tables have arcs from output pins
# (STA-1212), and the RVT FF file is a newer release whose arcs differ from
# the other corners (STA-1111); both are the kit's own and harmless here.
suppress_message STA 1212
suppress_message STA 1111
foreach corner $corners {
    foreach lib $platform_libs($corner) {
        read_liberty $lib
    }
}
foreach lib $platform_macro_libs {
    read_liberty $lib
}

set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getName] in $removed_layers} {
        fail "OpenROAD still finds layer [$layer getName]"
    }
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
if {$routing ne $kept_routing_layers} {
    fail "routing layers are {$routing}, not {$kept_routing_layers}"
}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] in $removed_layers} {
            fail "via [$via getName] still reaches a removed layer"
        }
    }
}
foreach rule [$tech getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        if {[[[$rule getViaLayerRule $index] getLayer] getName] in $removed_layers} {
            fail "via rule [$rule getName] still reaches a removed layer"
        }
    }
}

# A one-cell design gives the track and RC commands a block to work on.
set probe_dir [file join $out_dir probe]
file mkdir $probe_dir
write_file [file join $probe_dir probe.v] "module probe (input a, output y);\n  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(y));\nendmodule\n"
read_verilog [file join $probe_dir probe.v]
link_design probe
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72} -site $platform_site
source $platform_tracks
source $platform_rc

set track_layers {}
foreach grid [[ord::get_db_block] getTrackGrids] {
    lappend track_layers [[$grid getTechLayer] getName]
}
if {[lsort -unique $track_layers] ne [lsort $kept_routing_layers]} {
    fail "tracks are on {[lsort -unique $track_layers]}"
}

set masters 0
foreach library [[ord::get_db] getLibs] {
    incr masters [llength [$library getMasters]]
}
write_file [file join $out_dir checked] "layers {$routing}\nmasters $masters\n"
puts "derive_stack: read back $out_dir with routing layers $routing and $masters masters"

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir lib.tcl]
source [file join $env(PLATFORM_DIR) platform.tcl]
set handoff_dir $env(HANDOFF_DIR)

# VIEW CHECK
# Run by the open timer once every view is written. The abstract must hold
# both supplies, and each timing model exactly the abstract's signal pins.
if {[info exists env(HANDOFF_CHECK)]} {
    read_lef $platform_tech_lef
    read_lef [file join $handoff_dir $design_name.lef]
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        error "the abstract has no macro $design_name"
    }
    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
    if {![llength $lef_pins]} {
        error "the abstract has no signal pins"
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        error "the abstract has supply pins {$supplies}, not VDD and VSS"
    }
    puts "handoff: $design_name.lef has [llength $lef_pins] signal pins and the supplies VDD and VSS"

    foreach corner $env(HANDOFF_CORNERS) {
        read_liberty [file join $handoff_dir ${design_name}_$corner.lib]
        set lib_pins {}
        foreach port [get_lib_pins ${design_name}_$corner/$design_name/*] {
            if {![$port is_bus]} {
                lappend lib_pins [get_name $port]
            }
        }
        set missing [lmap name $lef_pins {if {$name in $lib_pins} continue; set name}]
        set extra [lmap name $lib_pins {if {$name in $lef_pins} continue; set name}]
        if {[llength $missing] || [llength $extra]} {
            error "${design_name}_$corner.lib lacks [llength $missing] pins of the abstract, such as\
                [lindex $missing 0], and has [llength $extra] it lacks, such as [lindex $extra 0]"
        }
        puts "handoff: ${design_name}_$corner.lib has the same [llength $lib_pins] pins"
    }
    exit
}

set_thread_count $env(FLOW_THREADS)
set corner $env(HANDOFF_CORNER)

# TIMING LIBRARIES
# Only this corner is loaded, because with several loaded every view gets
# the slow corner's clock-to-output. The memories have a typical view only.
foreach lib [concat $platform_libs($corner) $platform_macro_libs $env(MEMORY_LIBS)] {
    read_liberty $lib
}

# DATABASE AND WIRES
# The flow extracts with one set of rules, so the same wires serve every
# corner.
read_db $env(STAGE_INPUT)
read_spef $env(HANDOFF_SPEF)

# CONSTRAINTS
# The copy has no driving cells on the inputs. A driving cell on the clock
# port would add its delay to every arc of the model, and the top's own
# drivers are timed there.
set clock_tree_built 1
read_constraints $env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    [file join $handoff_dir ${design_name}_$corner.lib]

# ABSTRACT
# The layout is the same at every corner, so only the slow session writes it.
if {$corner eq $setup_corner} {
    write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design_name.lef]
}

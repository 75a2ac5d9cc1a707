set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir lib.tcl]
source [file join $env(PLATFORM_DIR) platform.tcl]
set build_dir $env(FLOW_BUILD)
set_thread_count $env(FLOW_THREADS)

# TIMING LIBRARIES
# From the clock tree on, a stage sets two_corners before it sources this
# file: setup is then timed on the slow libraries and hold on the fast ones.
# The memories have a typical view only, which both corners read.
if {[info exists two_corners] && $two_corners} {
    define_corners slow fast
    foreach corner {slow fast} library_corner [list $setup_corner $hold_corner] {
        foreach lib [concat $platform_libs($library_corner) $platform_macro_libs $env(MEMORY_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $platform_libs($setup_corner) $platform_macro_libs $env(MEMORY_LIBS)] {
        read_liberty $lib
    }
}

# DATABASE
if {$env(STAGE_INPUT) eq ""} {
    read_lef $platform_tech_lef
    read_lef $platform_cell_lef
    foreach lef [concat $platform_macro_lefs $env(MEMORY_LEFS)] {
        read_lef $lef
    }
    read_verilog $env(NETLIST)
    link_design $design_name
} else {
    read_db $env(STAGE_INPUT)
}

# CONSTRAINTS
# Stages behind the tree set clock_tree_built first, so that the port
# budgets count from the registers' mean clock arrival.
read_constraints $env(SDC)

source $platform_rc
set_dont_use [concat $dont_use_cells $register_dont_use]

# ROUTING LAYERS
# The floorplan stage has no tracks yet, and needs none of this.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

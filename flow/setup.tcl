set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir lib.tcl]
source [file join $env(PLATFORM_DIR) platform.tcl]
set build_dir $env(FLOW_BUILD)
set_thread_count $env(FLOW_THREADS)

# TIMING LIBRARIES
foreach lib [concat $platform_libs($setup_corner) $platform_macro_libs $env(MEMORY_LIBS)] {
    read_liberty $lib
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
# Read the SDC with its messages captured, so that a constraint that names
# nothing stops the stage instead of passing with a warning.
utl::teeStringBegin
read_sdc $env(SDC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_messages]
if {[llength $sdc_warnings]} {
    error "the SDC left [llength $sdc_warnings] warnings, such as: [lindex $sdc_warnings 0]"
}

source $platform_rc
set_dont_use $dont_use_cells

# ROUTING LAYERS
# The floorplan stage has no tracks yet, and needs none of this.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

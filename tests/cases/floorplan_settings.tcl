source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

# A square core and a routing stack up to M8.
set core_aspect_ratio 1.0
set max_routing_layer M8

# A freeze area that gives 44.5% in the frozen core.
set frozen_area 9000.0

# ----------------------------------------------------------------------
# place_initial.tcl   First placement, for stitching the chains
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 6_pins

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

global_placement -density $place_density

save_stage 7_place_initial

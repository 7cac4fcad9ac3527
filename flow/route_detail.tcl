# ----------------------------------------------------------------------
# route_detail.tcl   Detailed route on the global guides
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The router scales with threads, and runs alone.
set_thread_count 8

# ----------------------------------------------------------------------
# Load at both corners
# ----------------------------------------------------------------------

define_corners slow fast
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $library
}
read_db [file join $pnr_dir 12_route_global.odb]
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

detailed_route \
  -output_drc [file join $report_dir 13_route_drc.rpt] \
  -bottom_routing_layer [lindex $route_signal_layers 0] \
  -top_routing_layer [lindex $route_signal_layers end] \
  -verbose 1

global_connect
check_supplies

save_stage 13_route_detail

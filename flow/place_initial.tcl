# ----------------------------------------------------------------------
# place_initial.tcl   First placement, for stitching the chains
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 6_pins

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

global_placement -density $place_density

# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------

# Each cluster's tie cell and flops are made before the chains are
# stitched, so that the chains take them in balance, and stand at the
# cluster's point while they are stitched.
source [file join [file dirname [info script]] spares.tcl]

set clusters [spare_clusters]
foreach cluster $clusters {
  lassign $cluster name x y
  spare_tie $name $x $y
  spare_flops $name $x $y
}
hold_spares 1
global_connect
puts "spares: [llength $clusters] clusters, [expr {[llength $clusters] * $spare_cluster_flops}] flops"

save_stage 7_place_initial

# ----------------------------------------------------------------------
# place_global.tcl   Timing-driven placement and electrical repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 8_scan_stitch
hold_eco_margins

check_constrained
check_macros

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement

# Case analysis holds scan_en at 0 in this mode, and the repair leaves a
# constant net unbuffered. It is lifted for the repair so that scan_en
# gets its buffer tree to every scan flop and clock gate.
set enable [get_ports $scan_enable_port]
unset_case_analysis $enable
repair_design
set_case_analysis 0 $enable

global_connect
check_supplies

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary 9_place_global

save_stage 9_place_global

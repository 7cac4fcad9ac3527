# ----------------------------------------------------------------------
# finish.tcl   Fill, final checks and the final database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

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
read_db [file join $pnr_dir 13_route_detail.odb]
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers only: decaps added after routing can break spacing to the
# wires, so the decap went in before it.
filler_placement $fill_masters
check_placement -verbose

global_connect
check_supplies
foreach net [list $pdn_power $pdn_ground] {
  check_power_grid -net $net
}
check_macros

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

# Extraction drops the router's patches, so the database, the DEF and the
# netlist are written first.
save_stage 14_final
trace_chains [file join $pnr_dir 14_final_chains.txt]
write_sdc -map_hpins [file join $pnr_dir 14_final.sdc]
write_verilog -remove_cells $physical_masters [file join $pnr_dir 14_final.v]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set spef [file join $pnr_dir 14_final.spef]
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $spef
read_spef $spef
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_timing_summary 14_final
report_design_area

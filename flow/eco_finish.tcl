# ----------------------------------------------------------------------
# eco_finish.tcl   Late change's final database and reports
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set change $::env(ECO_CHANGE)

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
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def [file join $pnr_dir eco_spliced.def]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

global_connect
check_supplies
foreach net [list $pdn_power $pdn_ground] {
  check_power_grid -net $net
}
check_placement -verbose
check_macros

set block [ord::get_db_block]
set spares {}
set file [open [file join $pnr_dir eco_spares.txt]]
foreach line [split [string trim [read $file]] "\n"] {
  if {![string match #* $line]} {
    lappend spares [lindex $line 1]
  }
}
close $file
set file [open [file join $pnr_dir eco_nets.txt]]
set touched [llength [split [string trim [read $file]] "\n"]]
close $file

set report [open [file join $report_dir eco_summary.rpt] w]
puts $report "change        $change"
puts $report "spares taken  [llength $spares]"
puts $report "nets rerouted $touched"
close $report

trace_chains [file join $pnr_dir scan_chains.txt]

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

save_stage eco
write_sdc -map_hpins [file join $pnr_dir eco.sdc]
write_verilog -remove_cells $physical_masters [file join $pnr_dir eco.v]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set spef [file join $pnr_dir eco.spef]
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $spef
read_spef $spef
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_timing_summary eco

# the change's own paths, through the spares it took
set pins [get_pins -of_objects [get_cells $spares] -filter "direction == output"]
set path [file join $report_dir eco_change.timing.rpt]
report_checks -path_delay max -through $pins -group_path_count 5 -digits 1 > $path
report_checks -path_delay min -through $pins -group_path_count 5 -digits 1 >> $path
report_design_area

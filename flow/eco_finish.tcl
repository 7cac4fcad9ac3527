# ----------------------------------------------------------------------
# eco_finish.tcl   Late change's final database and reports
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set change $::env(ECO_CHANGE)
set pass   $::env(ECO_REPAIR_PASS)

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
read_def $::env(ECO_LAYOUT)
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
set file [open $::env(ECO_SPARES)]
foreach line [split [string trim [read $file]] "\n"] {
  if {![string match #* $line]} {
    lappend spares [lindex $line 1]
  }
}
close $file
set file [open $::env(ECO_NETS)]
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

# ----------------------------------------------------------------------
# Timing of the change
# ----------------------------------------------------------------------

proc worst_slack {delay corner args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $delay path at the $corner corner $args"
  }
  return $worst
}

set change_setup [worst_slack max slow -through $pins]
set change_hold  [worst_slack min fast -through $pins]
set block_setup  [worst_slack max slow]
set block_hold   [worst_slack min fast]
set met [expr {$change_setup >= $eco_repair_setup_margin && $change_hold >= $eco_repair_hold_margin}]

set report [open [file join $report_dir eco_timing.rpt] w]
puts $report "pass             $pass"
puts $report [format "change setup SS  %+.1f ps" $change_setup]
puts $report [format "change hold FF   %+.1f ps" $change_hold]
puts $report [format "block setup SS   %+.1f ps" $block_setup]
puts $report [format "block hold FF    %+.1f ps" $block_hold]
puts $report "spares taken     [llength $spares]"
puts $report "nets rerouted    $touched"
puts $report "result           [expr {$met ? {met} : {missed}}]"
close $report

# one row a pass, so that a repair keeps the timing before it
set path [file join $report_dir eco_repair.rpt]
if {$pass == 0} {
  set report [open $path w]
  puts $report [format "%-6s %14s %14s %14s %14s %7s %7s" pass change_setup change_hold \
    block_setup block_hold spares nets]
} else {
  set report [open $path a]
}
puts $report [format "%-6s %14.1f %14.1f %14.1f %14.1f %7d %7d" $pass $change_setup $change_hold \
  $block_setup $block_hold [llength $spares] $touched]
close $report
puts "eco: pass $pass, change setup [format %+.1f $change_setup] ps at SS,\
  hold [format %+.1f $change_hold] ps at FF, timing [expr {$met ? {met} : {missed}}]"

# ----------------------------------------------------------------------
# synth.tcl   Synthesis at the slow corner
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Cell libraries come first because the first one sets the units (ps, fF).
read_liberty {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)

# Bar what the platform bars. DFFHQx4 has no scan twin, so flops must stay on
# DFFHQN to be swapped for SDFH later. The RTL's own clock gates still stand.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# RVT is read for the port driver model alone
set_dont_use {*_ASAP7_75t_R}

read_lef {*}$::env(LEF_FILES)
flow_source $::env(WIRE_RC)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep their names and polarity, and equal or constant ones stay,
# so that the reset tree survives and each flop pairs with the RTL. Choices
# whose arms agree are kept as gates where the reset copies are still unknown
# after power-up, so that a four-state netlist simulation matches the RTL.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

set parameters {}
if {$::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Late cell delays are derated 5% more than at sign-off, to leave room for
# what placement and the clock tree take.
set_timing_derate -late 1.10 -cell_delay

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

set out_dir $::env(SYNTH_DIR)

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$::env(TOP).v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results            > $out_dir/results.rpt
report_cell_usage -flat   > $out_dir/cells.rpt
report_design_area        > $out_dir/area.rpt
report_estimate           > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/timing.rpt
report_check_types        > $out_dir/electrical.rpt

# threshold share
set cell_count  0
set slvt_count  0
set macro_count 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macro_count
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / max($cell_count, 1)}]

set report [open $out_dir/vt.rpt w]
puts $report [format "%-16s %8d" "cells" $cell_count]
puts $report [format "%-16s %8d" "macros" $macro_count]
puts $report [format "%-16s %8d" "slvt cells" $slvt_count]
puts $report [format "%-16s %8.1f" "slvt share %" $slvt_share]
close $report
puts [format "SLVT share %.1f%% of %d cells" $slvt_share $cell_count]

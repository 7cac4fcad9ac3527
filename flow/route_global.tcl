# ----------------------------------------------------------------------
# route_global.tcl   Global route, congestion and repair on its wires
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
read_db [file join $pnr_dir 11_cts.odb]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

# Without a reserve the global route met every gcell's capacity, while the
# detailed router left 6,343 markers where the read network crosses the
# lanes beside the tables. M2 also carries the pin access of the cells, so
# it keeps half its tracks back, and the other layers the kit's quarter.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

global_route -congestion_report_file [file join $report_dir 12_congestion.rpt]

estimate_parasitics -global_routing
report_timing_summary 12_route_global_before_repair

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells that a repair adds join the region where they stand, or
# legalization would push them out of it.
proc join_regions {} {
  set block  [ord::get_db_block]
  set margin [dbu $::macro_halo]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach region [$block getRegions] {
      set area [lindex [$region getBoundaries] 0]
      if {[$box xMin] < [$area xMax] + $margin && [$area xMin] - $margin < [$box xMax]
          && [$box yMin] < [$area yMax] + $margin && [$area yMin] - $margin < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $joined new cells joined the unit where they stand"
}

# scan_en is freed for hold repair on the shift paths, as after the tree.
set enable [get_ports $scan_enable_port]
unset_case_analysis $enable
set_false_path -from $enable

# Hold buffers load nets and move cells, and the reroute detours round
# them, which once cost 170 ps of setup on the ingest's stream counts. A
# second round mends slew and setup on the new routes. It keeps the hold
# buffers, since setup repair would take them out again.
proc repair_round {options} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap {*}$options
  repair_timing -hold -hold_margin 5
  join_regions
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

repair_round {}
repair_round -skip_buffer_removal
check_placement -verbose

set_case_analysis 0 $enable

global_connect
check_supplies

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_timing_summary 12_route_global

trace_chains [file join $pnr_dir scan_chains.txt]

save_stage 12_route_global

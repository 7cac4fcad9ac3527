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
hold_eco_margins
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
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::route_hold_margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.1
  set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
  join_regions
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

repair_round {}
repair_round -skip_buffer_removal

global_route -start_incremental
merge_hold_chains
join_regions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

set_case_analysis 0 $enable

# ----------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------

# Each free gap of a row takes decap over its share from the west end,
# largest cells first, in the flavour of the cell to its west so that
# the implant stays whole. Decap has no signal pins, so the global routes
# stand.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set row_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
}

proc decap_master {name flavour} {
  return [[ord::get_db] findMaster [string map [list _L $flavour] $name]]
}

set decap_count 0
set decap_area  0
set free_area   0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  if {[info exists row_spans([$box yMin])]} {
    foreach span $row_spans([$box yMin]) {
      if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
        lappend spans $span
      }
    }
  }
  lappend spans [list [$box xMax] [$box xMax] _L]
  set x [$box xMin]
  set flavour _L
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_x0 span_x1 master
    set gap [expr {$span_x0 - $x}]
    if {$gap > 0} {
      set free_area [expr {$free_area + $gap}]
      set budget [expr {$gap * $decap_share}]
      foreach name $decap_masters {
        set cell  [decap_master $name $flavour]
        set width [$cell getWidth]
        while {$width <= $budget} {
          set inst [odb::dbInst_create $block $cell decap_$decap_count]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          set x [expr {$x + $width}]
          set budget [expr {$budget - $width}]
          set decap_area [expr {$decap_area + $width}]
          incr decap_count
        }
      }
    }
    set x [expr {max($x, $span_x1)}]
    set flavour [expr {[string match *_SL $master] ? "_SL" : "_L"}]
  }
}
global_connect
check_placement -verbose
puts [format "decap: %d cells on %.1f%% of the free row length" $decap_count \
  [expr {100.0 * $decap_area / $free_area}]]

global_connect
check_supplies

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_timing_summary 12_route_global

trace_chains [file join $pnr_dir 12_route_global_chains.txt]

save_stage 12_route_global

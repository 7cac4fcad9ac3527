# ----------------------------------------------------------------------
# place_detail.tcl   Legal placement and placed timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 9_place_global

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Spare gates join the clusters, whose tie cells and flops return to the
# cluster's point, and a bank stands at the centre of each late change's
# registers. Legalization spreads each group over the free sites nearest
# its point.
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set spare_count 0
hold_spares 0
foreach cluster [spare_clusters] {
  lassign $cluster name x y
  foreach inst [$block getInsts] {
    if {[string match spare_${name}_* [$inst getName]]} {
      $inst setLocation $x $y
    }
  }
  incr spare_count [spare_gates $name $spare_cluster_mix $x $y]
}
foreach bank $spare_banks {
  lassign $bank name patterns mix
  lassign [bank_point $patterns] x y registers
  lassign [nearest_row_point $x $y [dbu 100]] x y
  spare_tie $name $x $y
  set gates [spare_gates $name $mix $x $y]
  incr spare_count $gates
  puts [format "spares: bank %s of %d gates at (%.1f, %.1f), the centre of %d registers" \
    $name $gates [microns $x] [microns $y] $registers]
}
global_connect
puts "spares: $spare_count gates"

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Repair buffers and tie cells join no region, and legalization would
# push those that stand in a region, in its halo or on the macro beside it
# up to 60 um away. Each joins the region of the unit where it stands.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getBBox] [unit_region_name [plain_name $inst]]]
  }
}

proc overlaps {box area {margin 0}} {
  return [expr {[$box xMin] < [$area xMax] + $margin && [$area xMin] - $margin < [$box xMax]
                && [$box yMin] < [$area yMax] + $margin && [$area yMin] - $margin < [$box yMax]}]
}

set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box  [$inst getBBox]
  set home ""
  foreach region [$block getRegions] {
    if {[overlaps $box [lindex [$region getBoundaries] 0] [dbu $macro_halo]]} {
      set home [$region getName]
    }
  }
  foreach macro $macros {
    if {$home eq "" && [overlaps $box [lindex $macro 0]]} {
      set home [lindex $macro 1]
    }
  }
  if {$home ne ""} {
    [$block findGroup $home] addInst $inst
    incr adopted
  }
}
puts "regions: $adopted repair cells joined the unit where they stand"

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Spares stay where they are, and no repair resizes, buffers or removes
# them.
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus FIRM
  }
}
hold_spares 1

global_connect
check_supplies
foreach net [list $pdn_power $pdn_ground] {
  check_power_grid -net $net
}
check_macros

estimate_parasitics -placement
report_timing_summary 10_place_detail

trace_chains [file join $pnr_dir scan_chains.txt]

save_stage 10_place_detail
write_verilog -remove_cells [list $tap_master] [file join $pnr_dir 10_place_detail.v]

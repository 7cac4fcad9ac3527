# ----------------------------------------------------------------------
# eco.tcl   Late change on the routed database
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
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental

set new_insts {}
set touched_nets {}

proc eco_instance {name master} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lappend ::new_insts $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {inst pin net} {
  set net_object [$::block findNet $net]
  [[$::block findInst $inst] findITerm $pin] connect $net_object
  lappend ::touched_nets $net_object
}

# A sink leaves its old net for the cone's output, and both nets reroute.
proc eco_rewire {inst pin net} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  lappend ::touched_nets [$iterm getNet]
  $iterm disconnect
  set net_object [$::block findNet $net]
  $iterm connect $net_object
  lappend ::touched_nets $net_object
}

source $::env(ECO_EDITS)
puts "eco: $eco_cells cells of the $change cone added"

global_connect

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells it connects to,
# repeated so that cells inside the cone follow their neighbours.
proc neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq ""} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set centre [neighbour_centre $inst $placed]
    if {$centre ne ""} {
      dict set placed $inst $centre
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# New cells join the region where they stand, or legalization would push
# them out of it.
proc join_region {inst} {
  set box [$inst getBBox]
  foreach region [$::block getRegions] {
    set area [lindex [$region getBoundaries] 0]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      [$::block findGroup [$region getName]] addInst $inst
      return
    }
  }
}

# Only the new cells move: the others are locked while the placer
# legalizes, and set back to placed after it.
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $::new_insts {
    join_region $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_new

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The cone's own fanout may need buffers. Every cell and net outside the
# change is held, so that the repair resizes and buffers only the change.
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set change_nets [lsort -unique $touched_nets]
foreach net [$block getNets] {
  if {$net ni $change_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -skip_pin_swap
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed $inst] && $inst ni $new_insts} {
    lappend new_insts $inst
  }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"
report_timing_summary eco_placed
legalize_new

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets $net
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched_nets] nets rerouted by the change"

global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary eco_global

detailed_route \
  -output_drc [file join $report_dir eco_route_drc.rpt] \
  -bottom_routing_layer [lindex $route_signal_layers 0] \
  -top_routing_layer [lindex $route_signal_layers end] \
  -verbose 1

# ----------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------

filler_placement $fill_masters
check_placement -verbose

global_connect
check_supplies
foreach net [list $pdn_power $pdn_ground] {
  check_power_grid -net $net
}

set report [open [file join $report_dir eco_summary.rpt] w]
puts $report "change        $change"
puts $report "cone cells    $eco_cells"
puts $report "new cells     [llength $new_insts]"
puts $report "nets rerouted [llength $touched_nets]"
close $report

trace_chains [file join $pnr_dir scan_chains.txt]

save_stage eco
write_sdc -map_hpins [file join $pnr_dir eco.sdc]
write_verilog -remove_cells [concat $tap_master $fill_masters] [file join $pnr_dir eco.v]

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
report_design_area

# ----------------------------------------------------------------------
# cts.tcl   Clock trees, timing and hold repair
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
read_db [file join $pnr_dir 10_place_detail.odb]
read_constraints

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
# and above at 19.
set_wire_rc -clock -layer M5

set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

set block [ord::get_db_block]

# Cells that a step adds join the region where they stand, or legalization
# would push them out of it.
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

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every port that switches gets a buffer between it and the logic behind
# it, the registered valid and ready outputs included.
buffer_ports -inputs -outputs
join_regions
detailed_placement

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# A tree builder can put macros on a tree of their own, which clocks them
# well before the registers that feed them and costs hold buffers at every
# SRAM input. Each SRAM's clock gate comes off the clock net here and goes
# onto the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[plain_name $inst] is not clocked through a clock gate"
    }
    set pin [$gate findITerm CLK]
    lappend srams [list $inst $gate [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $srams] SRAM clock gates held off the tree"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

# ----------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, so the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
hold_eco_margins

# In this mode scan_en is held at 0, which leaves the shift paths without
# hold repair. It is freed for the repair, with its own port paths cut
# because sign-off holds it constant in both modes.
set enable [get_ports $scan_enable_port]
unset_case_analysis $enable
set_false_path -from $enable

# Pins stay as synthesis left them, so that the equivalence proof keeps its
# cut points in the multipliers. Hold is repaired without margin here, and
# with margin on the global routes, whose wires are nearer the final ones.
# With 10 ps here as well, about 500 more hold buffers stayed in.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0
merge_hold_chains

set_case_analysis 0 $enable

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

join_regions
detailed_placement
check_placement -verbose

# Spare flops are held only now, because a held flop stops the tree
# builder.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

global_connect
check_supplies

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_timing_summary 11_cts

trace_chains [file join $pnr_dir 11_cts_chains.txt]

save_stage 11_cts

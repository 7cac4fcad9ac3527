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

set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

# A leaf net qualifies for an SRAM if it reaches the clock port through
# buffers and inverters alone, with no clock gate on the way.
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$source getMaster] getName]]} {
      return ""
    }
    set inputs [signal_inputs $source]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

array set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set driver [driver_of $net]
  if {$driver eq "" || [info exists leaves([$net getName])]} {
    continue
  }
  set root [ungated_root $net]
  if {$root ne ""} {
    set leaves([$net getName]) [list $net $root [[$driver getInst] getLocation]]
  }
}

# Each SRAM gets a leaf of its own, a copy of the nearest register leaf's
# buffer, so that it is clocked with the registers around it. Hung straight
# on a register leaf, its 25 fF clock pin slowed the edges of every
# register there past the clock slew limit. The SRAM's clock gate goes
# ahead of the copy, because the gate alone would drive the pin with about
# 170 ps of slew, and it hangs sram_gate_level nets above the leaf, so that
# the gate's delay stands against a tree buffer's.
set index 0
foreach entry $srams {
  lassign $entry inst gate root
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach name [array names leaves] {
    lassign $leaves($name) net leaf_root location
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for [plain_name $inst]"
  }

  set leaf_buffer [[driver_of $best] getInst]
  set parent [[lindex [signal_inputs $leaf_buffer] 0] getNet]
  for {set level 1} {$level < $sram_gate_level} {incr level} {
    set driver [driver_of $parent]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  set master [$leaf_buffer getMaster]
  set gated [[output_of $gate] getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  [$gate findITerm CLK] connect $parent
  [$inst findITerm clk] disconnect
  [lindex [signal_inputs $buffer] 0] connect $gated
  [output_of $buffer] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  puts [format "cts: %s on %s, a copy of %s from %s, behind %s" [plain_name $inst] [$net getName] \
    [$master getName] [plain_name $leaf_buffer] [plain_name $gate]]
  incr index
}

# ----------------------------------------------------------------------
# Planned latency of the SRAM feeders
# ----------------------------------------------------------------------

# Registers of these units that launch into SRAM inputs move to leaves of
# their own, a buffer behind a delay cell, so that skew rather than buffers
# covers the SRAMs' hold. A small late leaf takes a small buffer, since a
# copy of its leaf's buffer cost 0.58 mW on the workload.
set late_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach start [get_fanin -to [get_pins "[$inst getName]/*_in*"] -startpoints_only -flat] {
    if {[get_property $start direction] ne "input" || ![get_property $start is_register_clock]} {
      continue
    }
    set name [get_property [get_property $start instance] full_name]
    foreach pattern $sram_feeder_units {
      if {[string match $pattern $name] && $name ni $late_names} {
        lappend late_names $name
      }
    }
  }
}

array set late_leaves {}
foreach name $late_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  lappend late_leaves([[[$inst findITerm CLK] getNet] getName]) $inst
  lappend late_registers $inst
}

set delay_master [[ord::get_db] findMaster $sram_feeder_delay_master]
set index 0
foreach leaf_name [lsort [array names late_leaves]] {
  set members $late_leaves($leaf_name)
  set leaf_buffer [[driver_of [$block findNet $leaf_name]] getInst]
  set parent [[lindex [signal_inputs $leaf_buffer] 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set location [$inst getLocation]
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  set delay  [odb::dbInst_create $block $delay_master clkdelay_$index]
  set buffer_master [$leaf_buffer getMaster]
  if {[llength $members] <= $sram_feeder_small_leaf} {
    set buffer_master [[ord::get_db] findMaster $sram_feeder_small_buffer]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkdelay_${index}_buffer]
  set middle [odb::dbNet_create $block clknet_delay_${index}_in]
  set net    [odb::dbNet_create $block clknet_delay_$index]
  $middle setSigType CLOCK
  $net setSigType CLOCK
  [lindex [signal_inputs $delay] 0] connect $parent
  [output_of $delay] connect $middle
  [lindex [signal_inputs $buffer] 0] connect $middle
  [output_of $buffer] connect $net
  foreach inst $members {
    [$inst findITerm CLK] connect $net
  }
  foreach cell [list $delay $buffer] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr index
}
puts "cts: [llength $late_names] SRAM feeders on $index late leaves behind $sram_feeder_delay_master"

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

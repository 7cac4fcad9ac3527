# ----------------------------------------------------------------------
# clock_tree.tcl   clk and ring_clk trees, SRAM clocks and their trims
# ----------------------------------------------------------------------

# Sourced by cts.tcl with the SRAM gates already off the clock net, their
# SRAMs listed in srams as {inst gate}.

set block [ord::get_db_block]
set db    [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

proc location_of {inst} {
  return [$inst getLocation]
}

proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock tree: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Group of the clock plan that an instance name belongs to
proc group_by_name {name} {
  foreach entry $::clock_groups {
    lassign $entry group tap prefixes
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $group
      }
    }
  }
  return ""
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

# Port that a clock net reaches through tree cells alone, with no clock
# gate on the way, or nothing
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
      return ""
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

# Leaves of each group: the nets, driven by a tree buffer and reaching clk
# with no clock gate on the way, that clock its registers. An SRAM's gate
# is clocked by clk itself, so it hangs on no unit's gated branch.
array set group_leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
    continue
  }
  set group [group_by_name [plain_name $inst]]
  if {$group ne "" && [ungated_root $net] eq "clk"
      && [lsearch -exact [array get group_leaves $group] $net] < 0} {
    lappend group_leaves($group) $net
  }
}

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------

# Each SRAM's gate hangs on a net sram_gate_level levels above its own
# group's leaves, the one whose driver is nearest the SRAM, ahead of a
# buffer that drives the SRAM's pin alone. A gate of the smallest size on
# the pin would give about 170 ps of slew.
proc net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
      break
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return $net
}

proc hang_net {group x y level} {
  set best ""
  set best_distance 0
  foreach leaf $::group_leaves($group) {
    set net [net_above $leaf $level]
    lassign [location_of [[driver_of $net] getInst]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A small buffer by the driver of the net that an SRAM hangs on feeds the
# SRAM's gate, so that the tree net carries one pin and no long wire.
proc hang_feed {feed net} {
  set pin [lindex [signal_inputs $feed] 0]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  lassign [location_of [[driver_of $net] getInst]] x y
  $feed setLocation [expr {int($x)}] [expr {int($y)}]
  $feed setPlacementStatus PLACED
}

set index 0
array set sram_buffer {}
array set sram_feed {}
array set sram_group {}
array set sram_level {}
foreach entry $srams {
  lassign $entry inst gate root
  set name [plain_name $inst]
  set group [group_by_name $name]
  if {$root ne "clk"} {
    error "clock tree: the gate of $name was clocked by $root, not clk"
  }
  if {$group eq "" || ![info exists group_leaves($group)]} {
    error "clock tree: no leaf of its group for $name"
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set sram_group($name) $group
  set sram_level($name) $sram_gate_level

  set buffer [new_cell $clock_masters(sram) clkbuf_sram_$index $x $y]
  set net [new_clock_net clknet_sram_$index]
  set gated [[output_of $gate] getNet]
  $gated setSigType CLOCK
  set feed [new_cell $clock_masters(feed) clksram_$index $x $y]
  set feed_net [new_clock_net clknet_sram_${index}_feed]
  [output_of $feed] connect $feed_net
  [$gate findITerm CLK] connect $feed_net
  hang_feed $feed [hang_net $group $x $y $sram_gate_level]
  set sram_feed($name) $feed
  [$inst findITerm clk] disconnect
  [lindex [signal_inputs $buffer] 0] connect $gated
  [output_of $buffer] connect $net
  [$inst findITerm clk] connect $net
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  set sram_buffer($name) $buffer
  incr index
}
puts "clock tree: $index SRAMs, each on its own group's branch"

# ----------------------------------------------------------------------
# SRAM trims
# ----------------------------------------------------------------------

# The constraints are read again with the tree in place, since port
# budgets follow its mean arrival.
set ::clock_tree_built 1
read_constraints

proc estimate {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Worst hold slack at an SRAM's inputs over both corners, before repair.
# With the uncertainty and derates of the constraints, it is the SRAM's
# offset from its earliest short-path feeder less the offset's floor.
proc sram_slack {inst} {
  set slack ""
  foreach pin [get_pins [string map {\\ {}} [$inst getName]]/*_in*] {
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "clock tree: no hold slack at the inputs of [plain_name $inst]"
  }
  return $slack
}

# A trim cell ahead of a pin, beside it. Trims are buffers, whose delay
# tracks the tree's over the corners.
set trim_index 0
proc add_trim {pin} {
  lassign [location_of [$pin getInst]] x y
  set net  [$pin getNet]
  set cell [new_cell $::clock_trim_master clktrim_$::trim_index $x $y]
  set next [new_clock_net clknet_trim_$::trim_index]
  $pin disconnect
  [lindex [signal_inputs $cell] 0] connect $net
  [output_of $cell] connect $next
  $pin connect $next
  incr ::trim_index
}

# Units whose registers drive or capture the block's ports keep near the
# mean arrival at FF that the port budgets count from: a unit gate whose
# registers come early takes trim cells ahead of it.
proc registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        continue
      }
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin arrival_min_rise]
    if {![string is double -strict $value] || abs($value) > 1000.0} {
      error "clock tree: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

estimate
set clock_registers [registers_below $clock_net]
foreach gate_name $clock_port_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock tree: no clock gate $gate_name"
  }
  set registers [registers_below [[output_of $gate] getNet]]
  set added 0
  for {set round 0} {$round < $clock_trim_rounds} {incr round} {
    set early [expr {[mean_arrival $clock_registers] - [mean_arrival $registers]}]
    if {$round == 0} {
      set first $early
    }
    if {$early <= $clock_trim_tolerance} {
      break
    }
    add_trim [$gate findITerm CLK]
    incr added
    estimate
  }
  puts [format "clock tree: %s %.1f ps before the mean at FF, %d trim cells, now %.1f ps" \
    $gate_name $first $added $early]
}

# Each SRAM takes the lowest level, up to the limit, at which its slack
# reaches the aim less the tolerance, or else the level of its largest
# slack. A higher net is not always earlier at the SRAM, since its driver
# can stand farther away.
estimate
foreach entry $srams {
  lassign $entry inst gate
  set name [plain_name $inst]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best_level ""
  set best_slack ""
  for {set level $sram_gate_level} {$level <= $sram_gate_level_limit} {incr level} {
    hang_feed $sram_feed($name) [hang_net $sram_group($name) $x $y $level]
    estimate
    set slack [sram_slack $inst]
    if {$best_slack eq "" || $slack > $best_slack} {
      set best_level $level
      set best_slack $slack
    }
    if {$slack >= $clock_sram_aim - $clock_trim_tolerance} {
      set best_level $level
      break
    }
  }
  set sram_level($name) $best_level
  hang_feed $sram_feed($name) [hang_net $sram_group($name) $x $y $best_level]
}
estimate

# Then trim cells behind the gate bring each SRAM down to its aim above
# the floor, a cell a round.
array set sram_first {}
array set sram_added {}
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
  set changed 0
  foreach entry $srams {
    lassign $entry inst gate
    set name [plain_name $inst]
    set slack [sram_slack $inst]
    if {![info exists sram_first($name)]} {
      set sram_first($name) $slack
      set sram_added($name) 0
    }
    if {$slack - $clock_sram_aim > $clock_trim_tolerance} {
      add_trim [lindex [signal_inputs $sram_buffer($name)] 0]
      incr sram_added($name)
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  estimate
}
foreach entry $srams {
  lassign $entry inst gate
  set name [plain_name $inst]
  puts [format "clock tree: SRAM %-45s level %d, hold slack %5.1f ps, %d trim cells, now %5.1f ps" \
    $name $sram_level($name) $sram_first($name) $sram_added($name) [sram_slack $inst]]
}

# Repair keeps the SRAM clock cells as they stand.
foreach inst [$block getInsts] {
  if {[regexp {^(clktrim_|clkbuf_sram_|clksram_)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# hold_leaf_pairs.tcl   Clock leaves at both ends of hold buffers
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set database      $::env(LEAF_DATABASE)
set spef          $::env(LEAF_SPEF)
set report        $::env(LEAF_REPORT)
set corner        fast
if {[info exists ::env(LEAF_CORNER)] && $::env(LEAF_CORNER) ne ""} {
  set corner $::env(LEAF_CORNER)
}
set buffer_prefix hold
set skew_steps    {10 20 30}

if {$corner eq "fast"} {
  set libraries [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
} elseif {$corner eq "slow"} {
  set libraries [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
} else {
  error "LEAF_CORNER must be fast or slow, not $corner"
}
foreach path [concat $database $spef $::env(SDC_FILE) $libraries] {
  if {![file isfile $path]} {
    error "missing file: $path"
  }
}

# ----------------------------------------------------------------------
# Load one corner
# ----------------------------------------------------------------------

define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $database
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------
# Buffer chains and their ends
# ----------------------------------------------------------------------

# A hold buffer drives other hold buffers or the pins it delays. The chain
# is followed to the pins that are not hold buffers' inputs.
proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[string match "${::buffer_prefix}*" [$next getName]]} {
          lappend queue $next
        } else {
          lappend ends $load
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends $bterm
      }
    }
  }
  return $ends
}

proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[$master isSequential]} {
    switch -- $pin {
      SI      { return "scan input" }
      SE      { return "scan enable" }
      default { return "register data" }
    }
  }
  return "logic"
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_lane\[\d+\]|g_pair\[\d+\])} [string map {\\ {}} $name] -> unit]} {
    regsub {\[\d+\]} $unit {} unit
    return $unit
  }
  return top
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[plain_name $inst] has no clock pin"
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set buffers    0
set other_ends {}
array set skipped {}
array set end_buffers {}
foreach inst [$block getInsts] {
  if {![string match "${buffer_prefix}*" [$inst getName]]} {
    continue
  }
  incr buffers
  set ends [chain_ends $inst]
  if {[llength $ends] == 0} {
    error "hold buffer [plain_name $inst] reaches no pin"
  }
  set end [lindex $ends 0]
  if {[string match "*dbBTerm*" $end]} {
    incr skipped(output\ port)
    continue
  }
  set class [pin_class $end]
  if {$class ni {"register data" logic}} {
    incr skipped($class)
    continue
  }
  if {[llength $ends] > 1} {
    lappend other_ends [plain_name $inst]
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  set key "[plain_name [$end getInst]]/[[$end getMTerm] getName]"
  if {![info exists end_buffers($key)]} {
    set end_buffers($key) [list $end $class 0 0.0]
  }
  lassign $end_buffers($key) end class count total
  set end_buffers($key) [list $end $class [incr count] [expr {$total + $area}]]
}
if {$buffers == 0} {
  error "no hold buffer (${buffer_prefix}*) in $database"
}

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# An SRAM's clock gate drives the buffer of the SRAM's own leaf.
proc sram_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [output_of $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[string match clkbuf_sram_* [[$load getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Cells from the port to a leaf: buffers and inverters (depth), clock
# gates, and the delay cells of planned latency. SRAM gates and delay
# cells that hang on the two nets above the leaf are counted too, since
# they load the nets that the leaf's own clock passes.
proc leaf_info {net} {
  set name [$net getName]
  if {[info exists ::leaves($name)]} {
    return $::leaves($name)
  }
  set depth  0
  set gates  {}
  set delays 0
  set root   ""
  set leaf_master ""
  set side_gates  0
  set side_delays 0
  set previous ""
  set current $net
  for {set step 0} {$step < 64} {incr step} {
    if {$step == 1 || $step == 2} {
      foreach load [$current getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || $cell eq $previous} {
          continue
        }
        if {[string match clkdelay_* [$cell getName]] && ![string match *_buffer [$cell getName]]} {
          incr side_delays
        } elseif {[sram_gate $cell]} {
          incr side_gates
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$leaf_master eq ""} {
      set leaf_master $master
    }
    if {[string match ICG* $master]} {
      lappend gates [plain_name $cell]
      set input [$cell findITerm CLK]
    } else {
      if {[string match clkdelay_* [$cell getName]] && ![string match *_buffer [$cell getName]]} {
        incr delays
      } else {
        incr depth
      }
      set input [lindex [signal_inputs $cell] 0]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set previous $cell
    set current [$input getNet]
  }
  if {$root eq ""} {
    error "clock leaf $name reaches no clock port"
  }
  if {[string match clknet_sram_* $name]} {
    set kind SRAM
  } elseif {$delays > 0 || [string match clknet_delay_* $name]} {
    set kind delay
  } elseif {[llength $gates]} {
    set kind gated
  } else {
    set kind plain
  }
  set ::leaves($name) [list $root $depth $gates $delays $leaf_master $kind $side_gates $side_delays]
  return $::leaves($name)
}

# The branch of a leaf: its clock gate, the SRAM gates as one, the late
# leaves as one, or the ungated tree of its port
proc branch_of {leaf} {
  lassign $::leaves($leaf) root depth gates delays leaf_master kind
  switch -- $kind {
    SRAM    { return "$root SRAM gates" }
    delay   { return "$root planned latency" }
    gated   { return [lindex $gates end] }
    default { return "$root ungated" }
  }
}

# Clock pins and their early arrivals on each leaf
array set sinks {}
array set sink_arrivals {}
set untraced_leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [[$iterm getNet] getName]
    if {[catch {leaf_info [$iterm getNet]}]} {
      lappend untraced_leaves $leaf
      continue
    }
    incr sinks($leaf)
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
    if {[string is double -strict $arrival]} {
      lappend sink_arrivals($leaf) $arrival
    }
  }
}
set untraced_leaves [lsort -unique $untraced_leaves]

# ----------------------------------------------------------------------
# Worst hold path through each chain end
# ----------------------------------------------------------------------

# A register's D is an endpoint of its own. A logic pin is not, so its
# worst path through the pin gives the register or SRAM pin it reaches.
set rows {}
foreach key [lsort [array names end_buffers]] {
  lassign $end_buffers($key) end class count area
  set pin [sta::db_to_sta_pin $end]
  if {$class eq "register data"} {
    set paths [find_timing_paths -path_delay min -to $pin]
  } else {
    set paths [find_timing_paths -path_delay min -through $pin]
  }
  if {[llength $paths] == 0} {
    error "no timed hold path through $key"
  }
  set path     [lindex $paths 0]
  set slack    [get_property $path slack]

  # delay that hold buffers add on this path, input wires included
  set chain_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set point_arrival [get_property $point arrival]
    set point_name [get_full_name [get_property $point pin]]
    if {$previous ne "" && [string match "${buffer_prefix}*/*" $point_name]} {
      set chain_delay [expr {$chain_delay + $point_arrival - $previous}]
    }
    set previous $point_arrival
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set arrival  [expr {[$path data_arrival_time] * 1e12}]
  set crpr     [expr {-[$path check_crpr] * 1e12}]

  # launch end; an input port launches at its own arrival
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    set start_name  [get_full_name $start]
    set launch_leaf "port $start_name"
    set launch      [expr {[[[$path path] start_path] arrival] * 1e12}]
    set launch_unit port
  } else {
    set start_inst  [sta::sta_to_db_inst [get_property $start instance]]
    set start_name  [plain_name $start_inst]
    set launch_net  [[clock_pin $start_inst] getNet]
    set launch_leaf [$launch_net getName]
    set launch      [get_property [sta::db_to_sta_pin [clock_pin $start_inst]] arrival_min_rise]
    set launch_unit [unit_of $start_name]
    leaf_info $launch_net
  }

  # capture end; early_capture is the capturing pin's early arrival, so
  # that launch and capture stand at one derate
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin eq ""} {
    set capture_leaf  "port $endpoint"
    set capture       [expr {[$path data_required_time] * 1e12}]
    set early_capture $capture
    set capture_unit  port
    set end_class     logic
  } else {
    set capture_inst  [sta::sta_to_db_inst [get_property $capture_pin instance]]
    set capture_db    [sta::sta_to_db_pin $capture_pin]
    if {$capture_db eq "NULL"} {
      error "no database pin for the capturing clock pin [get_full_name $capture_pin] of $endpoint"
    }
    set capture_net   [$capture_db getNet]
    set capture_leaf  [$capture_net getName]
    set capture       [expr {[[$path target_clk_path] arrival] * 1e12}]
    set early_capture [get_property $capture_pin arrival_min_rise]
    set capture_unit  [unit_of [plain_name $capture_inst]]
    set end_class     $class
    if {$class eq "logic"} {
      set end_pin [get_property $path endpoint]
      if {[get_property $end_pin is_port]} {
        set end_class "logic to output port"
      } else {
        set end_class "logic to [pin_class [sta::sta_to_db_pin $end_pin]]"
      }
    }
    leaf_info $capture_net
  }
  lappend rows [list $key $end_class $count $area $start_name $launch_leaf $capture_leaf \
    $launch $capture [expr {$capture - $launch}] $crpr [expr {$early_capture - $launch}] \
    [expr {$arrival - $launch}] $slack $launch_unit $capture_unit $endpoint $chain_delay]
}

# ----------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------

proc add {array_name key count area} {
  upvar $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0}
  }
  lassign $sums($key) old_count old_area
  set sums($key) [list [expr {$old_count + $count}] [expr {$old_area + $area}]]
}

proc kind_of {leaf} {
  if {[info exists ::leaves($leaf)]} {
    return [lindex $::leaves($leaf) 5]
  }
  return port
}

proc depth_of {leaf} {
  if {[info exists ::leaves($leaf)]} {
    return [lindex $::leaves($leaf) 1]
  }
  return ""
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc share {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

# keys of a sum array, most buffers first
proc by_count {array_name} {
  upvar $array_name sums
  set keys [lsort -dictionary [array names sums]]
  return [lsort -decreasing -command [list apply {{sums a b} {
    expr {[lindex [dict get $sums $a] 0] - [lindex [dict get $sums $b] 0]}}} [array get sums]] $keys]
}

set traced 0
set traced_area 0.0
set same 0
set same_area 0.0
set slacks {}
set off_chain 0
set needed 0
foreach step $skew_steps {
  set late($step) 0
  set late_crpr($step) 0
  set late_early($step) 0
}
array set pairs {}
array set pair_skews {}
array set capture_leaves {}
array set launch_branches {}
array set capture_branches {}
array set kinds {}
array set depths {}
array set units {}
array set end_classes {}
foreach row $rows {
  lassign $row key end_class count area start launch_leaf capture_leaf launch capture skew crpr early_skew \
    data slack launch_unit capture_unit endpoint chain_delay
  incr traced $count
  if {$chain_delay == 0.0} {
    incr off_chain $count
  } elseif {$slack - $chain_delay < 0.0} {
    incr needed $count
  }
  set traced_area [expr {$traced_area + $area}]
  lappend slacks $slack
  if {$launch_leaf eq $capture_leaf} {
    incr same $count
    set same_area [expr {$same_area + $area}]
  }
  foreach step $skew_steps {
    if {$skew > $step} {
      incr late($step) $count
    }
    if {$skew - $crpr > $step} {
      incr late_crpr($step) $count
    }
    if {$early_skew > $step} {
      incr late_early($step) $count
    }
  }
  add pairs "$launch_leaf|$capture_leaf" $count $area
  lappend pair_skews($launch_leaf|$capture_leaf) {*}[lrepeat $count $skew]
  add capture_leaves $capture_leaf $count $area
  add kinds "[kind_of $launch_leaf]|[kind_of $capture_leaf]" $count $area
  add end_classes $end_class $count $area
  add units "$launch_unit|$capture_unit" $count $area
  if {[info exists leaves($launch_leaf)]} {
    add launch_branches [branch_of $launch_leaf] $count $area
  }
  if {[info exists leaves($capture_leaf)]} {
    add capture_branches [branch_of $capture_leaf] $count $area
  }
  set launch_depth  [depth_of $launch_leaf]
  set capture_depth [depth_of $capture_leaf]
  if {$launch_depth ne "" && $capture_depth ne ""} {
    add depths [expr {$capture_depth - $launch_depth}] $count $area
  } else {
    add depths port $count $area
  }
}
set slacks [lsort -real $slacks]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $report w]
puts $out "hold buffers by clock leaf pair, corner $corner, one corner loaded"
puts $out "database   $database"
puts $out "parasitics $spef"
puts $out "times in ps. launch: early clock arrival at the launching register's clock pin (an input"
puts $out "port: its data arrival). capture: late clock arrival at the capturing pin. skew: capture -"
puts $out "launch. crpr: pessimism removed from that skew. early skew: capture pin's early arrival -"
puts $out "launch. data: data arrival at the endpoint - launch."
puts $out ""
puts $out [format "hold buffers          %6d" $buffers]
foreach class [lsort [array names skipped]] {
  puts $out [format "  %-19s %6d  not traced" $class $skipped($class)]
}
puts $out [format "  %-19s %6d  traced, %.2f um2, on %d chain ends" "register data, logic" $traced \
  $traced_area [llength $rows]]
puts $out [format "  reaching more than one pin (first taken): %d" [llength $other_ends]]
puts $out [format "worst hold slack of the traced chain ends: min %.1f, median %.1f, max %.1f ps" \
  [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] [lindex $slacks end]]
puts $out [format "  on worst paths that pass no hold buffer: %d" $off_chain]
puts $out [format "  on worst paths whose slack is below their hold buffers' delay: %d" $needed]
puts $out [format "  on worst paths with more slack than their hold buffers' delay: %d" \
  [expr {$traced - $off_chain - $needed}]]
if {[llength $untraced_leaves]} {
  puts $out "clock nets that reach no clock port (left out of the leaf counts): [join $untraced_leaves {, }]"
}

puts $out ""
puts $out "traced buffers by endpoint class"
puts $out [format "%-30s %8s %10s" class buffers "area um2"]
foreach key [by_count end_classes] {
  lassign $end_classes($key) count area
  puts $out [format "%-30s %8d %10.2f" $key $count $area]
}

# ----------------------------------------------------------------------
# Leaf pairs
# ----------------------------------------------------------------------

puts $out ""
puts $out "top 20 leaf pairs (kinds and depths: launch-capture; skew: mean over the buffers)"
puts $out [format "%-30s %-30s %8s %6s %9s %-13s %6s %6s" launch capture buffers share "area um2" kinds \
  depths skew]
foreach key [lrange [by_count pairs] 0 19] {
  lassign [split $key |] launch_leaf capture_leaf
  lassign $pairs($key) count area
  puts $out [format "%-30s %-30s %8d %5.1f%% %9.2f %-13s %6s %6.1f" $launch_leaf $capture_leaf $count \
    [share $count $traced] $area "[kind_of $launch_leaf]-[kind_of $capture_leaf]" \
    "[depth_of $launch_leaf]-[depth_of $capture_leaf]" [mean $pair_skews($key)]]
}
puts $out [format "%d pairs in all" [array size pairs]]

puts $out ""
puts $out "capture later than launch"
puts $out [format "%-12s %8s %7s %11s %7s %11s %7s" "skew above" buffers share "after crpr" share \
  "early skew" share]
foreach step $skew_steps {
  puts $out [format "%9d ps %8d %6.1f%% %11d %6.1f%% %11d %6.1f%%" $step \
    $late($step) [share $late($step) $traced] \
    $late_crpr($step) [share $late_crpr($step) $traced] \
    $late_early($step) [share $late_early($step) $traced]]
}

puts $out ""
puts $out "same and different leaves"
puts $out [format "%-20s %8s %7s %10s" ends buffers share "area um2"]
puts $out [format "%-20s %8d %6.1f%% %10.2f" "same leaf" $same [share $same $traced] $same_area]
puts $out [format "%-20s %8d %6.1f%% %10.2f" "different leaves" [expr {$traced - $same}] \
  [share [expr {$traced - $same}] $traced] [expr {$traced_area - $same_area}]]

# ----------------------------------------------------------------------
# Capture leaves
# ----------------------------------------------------------------------

puts $out ""
puts $out "capture leaves with the most buffers (depth: buffers and inverters from the port; pins:"
puts $out "clock pins on the leaf; arrival: their mean early clock arrival; beside: SRAM gates and"
puts $out "delay cells loading the nets on the way from the port)"
puts $out [format "%-30s %7s %6s %6s %5s %5s %7s %-20s %-6s %-7s %-9s %s" leaf buffers share cumul depth pins \
  arrival "leaf master" kind beside root gate]
set cumulative 0
set capture_order [by_count capture_leaves]
foreach leaf [lrange $capture_order 0 29] {
  lassign $capture_leaves($leaf) count area
  incr cumulative $count
  if {[info exists leaves($leaf)]} {
    lassign $leaves($leaf) root depth gates delays leaf_master kind side_gates side_delays
    set gate [expr {[llength $gates] ? [join $gates ,] : "-"}]
    set beside "g$side_gates d$side_delays"
  } else {
    lassign {"" "" "" "" "" port - -} root depth gates delays leaf_master kind gate beside
  }
  set pins [expr {[info exists sinks($leaf)] ? $sinks($leaf) : 0}]
  set arrival [expr {[info exists sink_arrivals($leaf)] ? [mean $sink_arrivals($leaf)] : 0.0}]
  puts $out [format "%-30s %7d %5.1f%% %5.1f%% %5s %5d %7.1f %-20s %-6s %-7s %-9s %s" $leaf $count \
    [share $count $traced] [share $cumulative $traced] $depth $pins $arrival $leaf_master $kind $beside \
    $root $gate]
}

set clock_sinks 0
foreach leaf [array names sinks] {
  incr clock_sinks $sinks($leaf)
}
puts $out ""
puts $out [format "capture leaves carrying buffers: %d of %d clock leaves (%d clock pins)" \
  [array size capture_leaves] [array size sinks] $clock_sinks]
puts $out [format "%-10s %8s %7s %11s %7s" "top leaves" buffers share "clock pins" share]
foreach top {1 5 10 20 50} {
  set count 0
  set pins 0
  foreach leaf [lrange $capture_order 0 [expr {$top - 1}]] {
    incr count [lindex $capture_leaves($leaf) 0]
    if {[info exists sinks($leaf)]} {
      incr pins $sinks($leaf)
    }
  }
  puts $out [format "%-10d %8d %6.1f%% %11d %6.1f%%" $top $count [share $count $traced] $pins \
    [share $pins $clock_sinks]]
}

# ----------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------

# leaf kinds: plain (buffers only), gated (behind a clock gate), SRAM (an
# SRAM's own leaf), delay (planned latency)
array set kind_sinks {}
array set branch_leaves {}
array set branch_arrivals {}
foreach leaf [array names sinks] {
  incr kind_sinks([kind_of $leaf]) $sinks($leaf)
  set branch [branch_of $leaf]
  lappend branch_leaves($branch) $leaf
  if {[info exists sink_arrivals($leaf)]} {
    lappend branch_arrivals($branch) {*}$sink_arrivals($leaf)
  }
}
puts $out ""
puts $out "leaf kinds: plain (buffers only), gated (behind a clock gate), SRAM (an SRAM's own leaf),"
puts $out "delay (planned latency)"
puts $out [format "%-8s %11s %7s" kind "clock pins" share]
foreach kind [lsort [array names kind_sinks]] {
  puts $out [format "%-8s %11d %6.1f%%" $kind $kind_sinks($kind) [share $kind_sinks($kind) $clock_sinks]]
}
puts $out ""
puts $out [format "%-18s %8s %7s %10s" "launch - capture" buffers share "area um2"]
foreach key [by_count kinds] {
  lassign $kinds($key) count area
  puts $out [format "%-18s %8d %6.1f%% %10.2f" [string map {| " - "} $key] $count [share $count $traced] $area]
}

puts $out ""
puts $out "branches: each clock gate's leaves, the SRAM gates' leaves, the late leaves and the ungated"
puts $out "leaves (arrival: mean early clock arrival of their pins; captured and launched: buffers on"
puts $out "paths that end or start there)"
puts $out [format "%-52s %6s %6s %7s %7s %7s %8s %6s %8s %6s" branch leaves pins arrival min max captured share \
  launched share]
set branch_rows {}
foreach branch [array names branch_leaves] {
  set pins 0
  foreach leaf $branch_leaves($branch) {
    incr pins $sinks($leaf)
  }
  set arrivals [expr {[info exists branch_arrivals($branch)] ? $branch_arrivals($branch) : {}}]
  set captured [expr {[info exists capture_branches($branch)] ? [lindex $capture_branches($branch) 0] : 0}]
  set launched [expr {[info exists launch_branches($branch)] ? [lindex $launch_branches($branch) 0] : 0}]
  set low  [expr {[llength $arrivals] ? [tcl::mathfunc::min {*}$arrivals] : 0.0}]
  set high [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : 0.0}]
  lappend branch_rows [list $branch [llength $branch_leaves($branch)] $pins [mean $arrivals] $low $high \
    $captured $launched]
}
foreach row [lsort -index 6 -integer -decreasing [lsort -index 0 $branch_rows]] {
  lassign $row branch leaf_count pins arrival low high captured launched
  puts $out [format "%-52s %6d %6d %7.1f %7.1f %7.1f %8d %5.1f%% %8d %5.1f%%" $branch $leaf_count $pins $arrival \
    $low $high $captured [share $captured $traced] $launched [share $launched $traced]]
}

# leaves by what loads the nets on their way, apart from the planned-latency
# and SRAM leaves themselves
array set beside_pins {}
array set beside_arrivals {}
array set beside_captured {}
array set beside_launched {}
proc beside_of {leaf} {
  lassign $::leaves($leaf) root depth gates delays leaf_master kind side_gates side_delays
  if {$kind in {SRAM delay}} {
    return "$kind leaf"
  }
  if {$side_gates && $side_delays} {
    return "SRAM gate and delay cell"
  }
  if {$side_gates} {
    return "SRAM gate"
  }
  if {$side_delays} {
    return "delay cell"
  }
  return none
}
foreach leaf [array names sinks] {
  set group [beside_of $leaf]
  incr beside_pins($group) $sinks($leaf)
  if {[info exists sink_arrivals($leaf)]} {
    lappend beside_arrivals($group) {*}$sink_arrivals($leaf)
  }
}
foreach row $rows {
  lassign $row key end_class count area start launch_leaf capture_leaf
  if {[info exists leaves($capture_leaf)]} {
    incr beside_captured([beside_of $capture_leaf]) $count
  }
  if {[info exists leaves($launch_leaf)]} {
    incr beside_launched([beside_of $launch_leaf]) $count
  }
}
puts $out ""
puts $out "leaves by the SRAM gates and delay cells beside their way from the port"
puts $out [format "%-26s %6s %7s %7s %8s %6s %8s %6s" beside pins share arrival captured share launched share]
foreach group [lsort [array names beside_pins]] {
  set arrivals [expr {[info exists beside_arrivals($group)] ? $beside_arrivals($group) : {}}]
  set captured [expr {[info exists beside_captured($group)] ? $beside_captured($group) : 0}]
  set launched [expr {[info exists beside_launched($group)] ? $beside_launched($group) : 0}]
  puts $out [format "%-26s %6d %6.1f%% %7.1f %8d %5.1f%% %8d %5.1f%%" $group $beside_pins($group) \
    [share $beside_pins($group) $clock_sinks] [mean $arrivals] $captured [share $captured $traced] \
    $launched [share $launched $traced]]
}

puts $out ""
puts $out "capture depth - launch depth (buffers and inverters from the port)"
puts $out [format "%-10s %8s %7s" difference buffers share]
foreach key [lsort -dictionary [array names depths]] {
  lassign $depths($key) count area
  puts $out [format "%-10s %8d %6.1f%%" $key $count [share $count $traced]]
}

puts $out ""
puts $out "top 20 unit pairs"
puts $out [format "%-14s %-14s %8s %7s" launch capture buffers share]
foreach key [lrange [by_count units] 0 19] {
  lassign [split $key |] launch_unit capture_unit
  lassign $units($key) count area
  puts $out [format "%-14s %-14s %8d %6.1f%%" $launch_unit $capture_unit $count [share $count $traced]]
}

# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------

puts $out ""
puts $out "chain ends, worst hold path of each, most buffers first"
puts $out "(buffer: delay of the hold buffers on the path)"
puts $out [format "%-48s %-24s %4s %-48s %-28s %-28s %7s %7s %6s %5s %6s %6s %6s %6s %-11s %-11s %s" "chain end" \
  class bufs startpoint "launch leaf" "capture leaf" launch capture skew crpr early data buffer slack \
  "unit from" "unit to" endpoint]
foreach row [lsort -index 2 -integer -decreasing $rows] {
  lassign $row key end_class count area start launch_leaf capture_leaf launch capture skew crpr early_skew \
    data slack launch_unit capture_unit endpoint chain_delay
  puts $out [format "%-48s %-24s %4d %-48s %-28s %-28s %7.1f %7.1f %6.1f %5.1f %6.1f %6.1f %6.1f %6.1f %-11s %-11s %s" \
    $key $end_class $count $start $launch_leaf $capture_leaf $launch $capture $skew $crpr $early_skew $data \
    $chain_delay $slack $launch_unit $capture_unit $endpoint]
}
close $out
puts "hold leaf pairs: $traced of $buffers hold buffers traced on [llength $rows] chain ends, report in $report"

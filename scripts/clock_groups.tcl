# ----------------------------------------------------------------------
# clock_groups.tcl   Clock arrival by group, tap and SRAM
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {message} {
  puts stderr "clock groups: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# SRAM hold slack that the planned tree aims for (ps)
set corner [setting CLOCK_CORNER]
if {$corner eq "fast"} {
  set libraries   [concat [setting FAST_CELL_LIBS] [setting MACRO_LIBS]]
  set hold_window 10
} elseif {$corner eq "slow"} {
  set libraries   [concat [setting CELL_LIBS] [setting MACRO_LIBS]]
  set hold_window 20
} else {
  fail "CLOCK_CORNER must be fast or slow, not '$corner'"
}
set database [setting CLOCK_DATABASE]
set spef     [setting CLOCK_SPEF]
set report   [setting CLOCK_REPORT]
set cell_map [setting CLOCK_CELLS]
foreach path [concat $database $spef [setting SDC_FILE] $libraries] {
  if {![file isfile $path]} {
    fail "missing file: $path"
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

set block      [ord::get_db_block]
set core_clock $scan_core_clock
set ring_clock $scan_ring_clock

# ----------------------------------------------------------------------
# Groups of the plan
# ----------------------------------------------------------------------

set group_names {}
set group_taps  {}
foreach entry $clock_groups {
  if {[llength $entry] != 3} {
    fail "clock_groups entry '$entry' is not a group, a tap and its prefixes"
  }
  lassign $entry group tap prefixes
  if {$group in $group_names || $group eq $ring_clock} {
    fail "group $group is given twice"
  }
  lappend group_names $group
  dict set group_taps $group $tap
  dict set group_prefixes $group $prefixes
}
set taps [lsort -unique [dict values $group_taps]]

# ----------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------

# Each clock is followed from its port through buffers, delay cells and
# clock gates. Registers, latches, SRAMs and clock gates are its sinks.
set sinks       {}
set clock_cells {}
foreach clock [list $core_clock $ring_clock] {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set gate   [string match ICG* [$master getName]]
      if {[$master isBlock] || [$master isSequential]} {
        if {$pin ni {CLK clk}} {
          fail "$clock reaches [plain_name $inst]/$pin, which is no clock pin"
        }
        set kind [expr {[$master isBlock] ? "sram" : ($gate ? "gate" : "register")}]
        lappend sinks [dict create iterm $iterm inst $inst name [plain_name $inst] kind $kind \
          clock $clock pin "[$inst getName]/$pin"]
        if {!$gate} {
          continue
        }
      }
      set output [expr {$gate ? [$inst findITerm GCLK] : [output_of $inst]}]
      if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        fail "clock cell [plain_name $inst] drives no net"
      }
      lappend clock_cells [list $inst $clock [$output getNet]]
      lappend queue [$output getNet]
    }
  }
}

# Flops and latches that neither clock reaches
set reached {}
foreach sink $sinks {
  dict set reached [dict get $sink inst] 1
}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![dict exists $reached $inst]} {
    lappend unclocked [plain_name $inst]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers are on neither clock, for example [lrange $unclocked 0 4]"
}

# Nets from the port down to a net, walked up by the drivers
set paths {}
proc clock_path {net} {
  if {[dict exists $::paths $net]} {
    return [dict get $::paths $net]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set path [list $net]
  } else {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set input [$cell findITerm CLK]
    } else {
      set inputs [signal_inputs $cell]
      if {[llength $inputs] != 1} {
        fail "clock cell [plain_name $cell] has [llength $inputs] inputs"
      }
      set input [lindex $inputs 0]
    }
    set path [concat [clock_path [$input getNet]] [list $net]]
  }
  dict set ::paths $net $path
  return $path
}

# ----------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------

# Sinks of clk take the group of their name's prefix. Spare flops and
# reset synchronizers take that of the nearest such sink. A lockup latch
# takes that of the register that launches into it, whose leaf it shares.
set named      {}
set nearest    {}
set launched   {}
set unassigned {}
set index 0
foreach sink $sinks {
  set name [dict get $sink name]
  set group ""
  if {[dict get $sink clock] eq $ring_clock} {
    set group $ring_clock
  } else {
    set matches {}
    foreach candidate $group_names {
      foreach prefix [dict get $group_prefixes $candidate] {
        if {[string first $prefix $name] == 0} {
          lappend matches $candidate
          break
        }
      }
    }
    if {[llength $matches] > 1} {
      fail "$name matches the groups $matches"
    }
    set group [lindex $matches 0]
    if {$group ne ""} {
      lappend named $index
    } elseif {[string match spare_* $name] || [string match u_core_reset_* $name]} {
      lappend nearest $index
    } elseif {[string match lockup_* $name]} {
      lappend launched $index
    } else {
      lappend unassigned $name
    }
  }
  lset sinks $index [dict set sink group $group]
  incr index
}
if {[llength $unassigned] > 0} {
  fail "[llength $unassigned] sinks of $core_clock are in no group, for example [lrange $unassigned 0 4]"
}

set places {}
foreach index $named {
  lassign [[dict get [lindex $sinks $index] iterm] getAvgXY] found x y
  lappend places [list $x $y [dict get [lindex $sinks $index] group]]
}
foreach index $nearest {
  set sink [lindex $sinks $index]
  lassign [[dict get $sink iterm] getAvgXY] found x y
  set best ""
  foreach place $places {
    lassign $place other_x other_y other_group
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $distance < $best} {
      set best  $distance
      set group $other_group
    }
  }
  if {$best eq ""} {
    fail "no named sink of $core_clock to place [dict get $sink name] by"
  }
  lset sinks $index [dict set sink group $group]
}

set sink_of_name {}
foreach sink $sinks {
  dict set sink_of_name [dict get $sink name] $sink
}
foreach index $launched {
  set latch [dict get [lindex $sinks $index] inst]
  set net [[$latch findITerm D] getNet]
  set group ""
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      if {[dict exists $sink_of_name [plain_name $source]]} {
        set group [dict get $sink_of_name [plain_name $source] group]
      }
      break
    }
    set inputs [signal_inputs $source]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$group eq ""} {
    fail "no grouped register launches into [plain_name $latch]"
  }
  set sink [lindex $sinks $index]
  lset sinks $index [dict set sink group $group]
}

# ----------------------------------------------------------------------
# Arrivals and tree position
# ----------------------------------------------------------------------

proc arrival {pin_name {side max}} {
  set value [get_property [get_pins $pin_name] arrival_${side}_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    return ""
  }
  return $value
}

# Each net's arrival is that of its driver's output, or 0 at the port.
proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
  }
  set value [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$value eq ""} {
    fail "no arrival at the driver of [$net getName]"
  }
  return $value
}

set missing {}
set index 0
foreach sink $sinks {
  set value [arrival [dict get $sink pin]]
  if {$value eq ""} {
    lappend missing [dict get $sink pin]
  }
  dict set sink arrival $value
  dict set sink path [clock_path [[dict get $sink iterm] getNet]]
  lset sinks $index $sink
  incr index
}
if {[llength $missing] > 0} {
  fail "[llength $missing] clock sinks have no arrival, for example [lrange $missing 0 4]"
}

# The nearest gate above an SRAM is the SRAM's own. The others are unit
# gates.
set sram_gates {}
foreach sink $sinks {
  if {[dict get $sink kind] ne "sram"} {
    continue
  }
  foreach net [lreverse [dict get $sink path]] {
    set driver [driver_of $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set sram_gates [$driver getInst] 1
      break
    }
  }
}
set unit_gates {}
foreach cell $clock_cells {
  lassign $cell inst clock output
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sram_gates $inst]} {
    regsub {\.u_clock_gate\.u_icg$} [plain_name $inst] {} unit
    dict set unit_gates $output $unit
  }
}

# Groups below each clock net
set net_groups {}
set index 0
foreach sink $sinks {
  set unit ""
  foreach net [dict get $sink path] {
    dict set net_groups $net [dict get $sink group] 1
    if {[dict exists $unit_gates $net]} {
      set unit [dict get $unit_gates $net]
    }
  }
  lset sinks $index [dict set sink gated_by $unit]
  incr index
}

proc node_group {net} {
  set groups [dict keys [dict get $::net_groups $net]]
  return [expr {[llength $groups] == 1 ? [lindex $groups 0] : "shared"}]
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return [list 0 "" "" "" ""]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high \
    [expr {$high - $low}]]
}

proc format_statistics {values} {
  lassign [statistics $values] count mean low high skew
  if {$count == 0} {
    return [format "%6d %8s %8s %8s %8s" 0 - - - -]
  }
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" $count $mean $low $high $skew]
}

# Deepest net above every sink given
proc common_node {members} {
  set common [dict get [lindex $members 0] path]
  foreach sink [lrange $members 1 end] {
    set path [dict get $sink path]
    set length 0
    while {$length < [llength $common] && $length < [llength $path]
           && [lindex $common $length] eq [lindex $path $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {[llength $common] == 0} {
    fail "sinks of two clocks have no common node"
  }
  return [lindex $common end]
}

proc registers_of {group} {
  return [lmap sink $::sinks {
    expr {[dict get $sink group] eq $group && [dict get $sink kind] eq "register" ? $sink : [continue]}
  }]
}

proc arrivals {members} {
  return [lmap sink $members {dict get $sink arrival}]
}

# A failed run leaves a partial report and no cell map.
file delete $report $cell_map
set out [open $report.partial w]
puts $out "Clock groups, corner $corner"
puts $out "database   $database"
puts $out "parasitics $spef"
puts $out "times in ps, rise arrival at the latest (max) edge unless noted"

# ----------------------------------------------------------------------
# 1  Sinks and insertion delay
# ----------------------------------------------------------------------

set report_groups [concat $group_names $ring_clock]
set empty {}
foreach group $report_groups {
  if {[llength [lsearch -all -exact [lmap sink $sinks {dict get $sink group}] $group]] == 0} {
    lappend empty $group
  }
}
if {[llength $empty] > 0} {
  fail "no sink in the groups $empty"
}

puts $out ""
puts $out "1  Sinks and insertion delay"
puts $out ""
puts $out [format "sinks of %s: %d by name prefix, %d spare flops and reset synchronizers by the nearest\
  named sink, %d lockup latches by their launching register" $core_clock \
  [llength $named] [llength $nearest] [llength $launched]]
puts $out "insertion delay over the register and latch clock pins; added = spare flops, reset synchronizers"
puts $out "and lockup latches among the sinks; gated = below a unit clock gate"
puts $out ""
puts $out [format "%-12s %-8s %6s %5s %5s %5s | %6s %8s %8s %8s %8s | %6s %8s %8s %8s %8s" \
  group tap sinks gate sram added registers mean min max skew gated mean min max skew]
set group_rows {}
foreach group $report_groups {
  set members [lmap sink $sinks {expr {[dict get $sink group] eq $group ? $sink : [continue]}}]
  set registers [lmap sink $members {expr {[dict get $sink kind] eq "register" ? $sink : [continue]}}]
  set gated [lmap sink $registers {expr {[dict get $sink gated_by] ne "" ? $sink : [continue]}}]
  set gates [llength [lmap sink $members {expr {[dict get $sink kind] eq "gate" ? 1 : [continue]}}]]
  set srams [llength [lmap sink $members {expr {[dict get $sink kind] eq "sram" ? 1 : [continue]}}]]
  set added 0
  foreach sink $members {
    if {[regexp {^(spare_|u_core_reset_|lockup_)} [dict get $sink name]]} {
      incr added
    }
  }
  set tap [expr {$group eq $ring_clock ? "-" : [dict get $group_taps $group]}]
  puts $out [format "%-12s %-8s %6d %5d %5d %5d | %s | %s" $group $tap [llength $members] $gates $srams $added \
    [format_statistics [arrivals $registers]] [format_statistics [arrivals $gated]]]
  lappend group_rows [list $group {*}[statistics [arrivals $registers]]]
}

# ----------------------------------------------------------------------
# 2  Taps
# ----------------------------------------------------------------------

puts $out ""
puts $out "2  Taps"
puts $out ""
set tap_cells [lsearch -all -inline -glob [lmap cell $clock_cells {plain_name [lindex $cell 0]}] clktap_*]
set tap_spread ""
if {[llength $tap_cells] == 0} {
  puts $out "The layout has no trunk taps (no clktap_* cell on $core_clock)."
} else {
  set tap_arrivals {}
  foreach tap $taps {
    set inst [$block findInst clktap_$tap]
    if {$inst eq "NULL"} {
      fail "tap buffer clktap_$tap of the plan is missing"
    }
    dict set tap_arrivals $tap [net_arrival [[output_of $inst] getNet]]
  }
  lassign [statistics [dict values $tap_arrivals]] count mean low high tap_spread
  puts $out [format "%-10s %10s %10s" tap arrival "less mean"]
  dict for {tap value} $tap_arrivals {
    puts $out [format "%-10s %10.1f %10.1f" $tap $value [expr {$value - $mean}]]
  }
  puts $out [format "tap mismatch: max - min %.1f ps over %d taps" $tap_spread $count]
}

# ----------------------------------------------------------------------
# 3  Exchanging groups
# ----------------------------------------------------------------------

# Clock delay below the deepest node that both sides share
proc unshared {first second} {
  set node [common_node [concat $first $second]]
  set node_arrival [net_arrival $node]
  set latest [tcl::mathfunc::max {*}[arrivals [concat $first $second]]]
  return [list $node [llength [clock_path $node]] $node_arrival [expr {$latest - $node_arrival}]]
}

puts $out ""
puts $out "3  Exchanging groups"
puts $out ""
puts $out "unshared = latest register arrival of either side less the arrival at their deepest common node"
puts $out "(node depth counts nets from the port, which is 1); limits are set at FF and checked there alone"
puts $out ""
puts $out [format "%-26s %-28s %5s %9s %9s %9s %9s %6s" pair node depth node_at latest unshared limit result]
set pairs {}
foreach entry $clock_exchanges {
  if {[llength $entry] != 3} {
    fail "clock_exchanges entry '$entry' is not two groups and a limit"
  }
  lassign $entry first_glob second_glob limit
  if {$limit ne "TBD" && ![string is double -strict $limit]} {
    fail "clock_exchanges limit '$limit' is neither a number nor TBD"
  }
  set firsts  [lsearch -all -inline -glob $group_names $first_glob]
  set seconds [lsearch -all -inline -glob $group_names $second_glob]
  if {[llength $firsts] == 0 || [llength $seconds] == 0} {
    fail "clock_exchanges entry '$entry' matches no group"
  }
  foreach first $firsts {
    foreach second $seconds {
      set key [lsort [list $first $second]]
      if {$first ne $second && ![dict exists $pairs $key]} {
        dict set pairs $key [list $first $second $limit]
      }
    }
  }
}

set misses {}
set largest_unshared {0 ""}
dict for {key pair} $pairs {
  lassign $pair first second limit
  lassign [unshared [registers_of $first] [registers_of $second]] node depth node_arrival delay
  set result ""
  if {$limit ne "TBD" && $corner eq "fast"} {
    set result [expr {$delay > $limit ? "miss" : "met"}]
    if {$result eq "miss"} {
      lappend misses [format "%s and %s: unshared %.1f ps over %s ps" $first $second $delay $limit]
    }
  }
  if {$delay > [lindex $largest_unshared 0]} {
    set largest_unshared [list $delay "$first/$second"]
  }
  puts $out [format "%-26s %-28s %5d %9.1f %9.1f %9.1f %9s %6s" "$first / $second" [plain_name $node] $depth \
    $node_arrival [expr {$node_arrival + $delay}] $delay $limit $result]
}

puts $out ""
puts $out "free-running and gated registers of each unit with a clock gate"
puts $out ""
puts $out [format "%-22s %5s %5s %-28s %5s %9s %9s %9s" unit free gated node depth node_at latest unshared]
foreach unit [lsort -unique [dict values $unit_gates]] {
  set free {}
  set gated {}
  foreach sink $sinks {
    if {[dict get $sink kind] ne "register" || [string first "$unit." [dict get $sink name]] != 0} {
      continue
    }
    if {[dict get $sink gated_by] eq $unit} {
      lappend gated $sink
    } elseif {[dict get $sink gated_by] eq ""} {
      lappend free $sink
    }
  }
  if {[llength $free] == 0 || [llength $gated] == 0} {
    fail "unit $unit has [llength $free] free-running and [llength $gated] gated registers"
  }
  lassign [unshared $free $gated] node depth node_arrival delay
  puts $out [format "%-22s %5d %5d %-28s %5d %9.1f %9.1f %9.1f" $unit [llength $free] [llength $gated] \
    [plain_name $node] $depth $node_arrival [expr {$node_arrival + $delay}] $delay]
}

# ----------------------------------------------------------------------
# 4  SRAMs
# ----------------------------------------------------------------------

# The worst hold path from each set of feeders into the SRAM's inputs.
# The offset is that path's launching register's clock arrival less the
# SRAM's, and the floor (offset less slack) is the offset at which the
# path would have no hold slack left.
set register_pins {}
foreach sink $sinks {
  if {[dict get $sink kind] eq "register"} {
    dict set register_pins "[dict get $sink name]/CLK" $sink
  }
}

puts $out ""
puts $out "4  SRAMs"
puts $out ""
puts $out "offset = launching register's clock arrival less the SRAM's, on the worst hold path from the"
puts $out "feeders of the row; floor = offset - slack; earliest = the earliest feeder's offset; window is a"
puts $out "hold slack of 0 to $hold_window ps; depth of the gate's net as in section 3"
puts $out ""
puts $out [format "%-42s %7s %-22s %5s %-10s %-10s %5s %8s %8s %8s %8s %-6s" sram clk_at gate_net depth \
  gate_node feeders count offset slack floor earliest window]
set sram_rows 0
set in_window 0
set crossing_feeders 0
foreach sink [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} \
    [lmap sink $sinks {expr {[dict get $sink kind] eq "sram" ? $sink : [continue]}}]] {
  set name [dict get $sink name]
  set inst [dict get $sink inst]
  set sram_arrival [dict get $sink arrival]

  set gate ""
  foreach net [lreverse [dict get $sink path]] {
    set driver [driver_of $net]
    if {$driver ne "" && [dict exists $sram_gates [$driver getInst]]} {
      set gate [$driver getInst]
      break
    }
  }
  if {$gate eq ""} {
    fail "$name is not clocked through a clock gate"
  }
  set gate_net [[$gate findITerm CLK] getNet]

  set inputs [get_pins "[$inst getName]/*_in*"]
  set feeders {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start direction] ne "input" || ![get_property $start is_register_clock]} {
      continue
    }
    set key [get_full_name $start]
    if {![dict exists $register_pins $key]} {
      fail "feeder $key of $name is no register of the tree"
    }
    if {[dict get $register_pins $key clock] eq $core_clock} {
      lappend feeders [list $start [dict get $register_pins $key]]
    } else {
      incr crossing_feeders
    }
  }
  if {[llength $feeders] == 0} {
    fail "no register of $core_clock feeds $name"
  }

  set rows {}
  if {[regexp {^(g_lane\[\d+\]\.)} $name -> lane]} {
    set own  [lmap feeder $feeders {expr {[string first $lane [dict get [lindex $feeder 1] name]] == 0 ? $feeder : [continue]}}]
    set ring [lmap feeder $feeders {expr {[string first u_ring_node. [dict get [lindex $feeder 1] name]] == 0 ? $feeder : [continue]}}]
    set rest [lmap feeder $feeders {expr {$feeder ni $own && $feeder ni $ring ? $feeder : [continue]}}]
    lappend rows [list lane $own] [list ring_node $ring]
    if {[llength $rest] > 0} {
      lappend rows [list other $rest]
    }
  } else {
    lappend rows [list all $feeders]
  }

  foreach row $rows {
    lassign $row label members
    if {[llength $members] == 0} {
      fail "$name has no $label feeders"
    }
    set worst ""
    foreach path [find_timing_paths -path_delay min -from [lmap member $members {lindex $member 0}] \
        -to $inputs -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      fail "no hold path from the $label feeders into $name"
    }
    set slack [get_property $worst slack]
    set launch "[get_full_name [[get_property $worst startpoint] instance]]/CLK"
    if {![dict exists $register_pins $launch]} {
      fail "hold path into $name starts at $launch, which is no register of the tree"
    }
    set offset [expr {[dict get $register_pins $launch arrival] - $sram_arrival}]
    set earliest [expr {[tcl::mathfunc::min {*}[lmap member $members {dict get [lindex $member 1] arrival}]] - $sram_arrival}]
    set window [expr {$slack >= 0 && $slack <= $hold_window ? "in" : "out"}]
    incr sram_rows
    if {$window eq "in"} {
      incr in_window
    }
    puts $out [format "%-42s %7.1f %-22s %5d %-10s %-10s %5d %8.1f %8.1f %8.1f %8.1f %-6s" $name $sram_arrival \
      [plain_name $gate_net] [llength [clock_path $gate_net]] [node_group $gate_net] $label [llength $members] \
      $offset $slack [expr {$offset - $slack}] $earliest $window]
  }
}

puts $out "feeders on $ring_clock, which has no hold check against $core_clock: $crossing_feeders"

# ----------------------------------------------------------------------
# 5  Port-path registers
# ----------------------------------------------------------------------

# Port budgets are taken against the mean clock arrival of the edge-
# triggered registers of clk, each midway between its early and late
# arrival, so this section uses the same midpoint.
proc midway {sink} {
  set early [arrival [dict get $sink pin] min]
  if {$early eq ""} {
    fail "no early arrival at [dict get $sink pin]"
  }
  return [expr {([dict get $sink arrival] + $early) / 2.0}]
}

set reference {}
foreach sink $sinks {
  if {[dict get $sink clock] eq $core_clock && [dict get $sink kind] eq "register"
      && ![string match lockup_* [dict get $sink name]]} {
    lappend reference [midway $sink]
  }
}
set reference_mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]

set port_patterns {samp_* cand_* res_*}
set port_registers {}
foreach pin [get_fanout -from [get_ports $port_patterns] -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    set key "[get_full_name [$pin instance]]/CLK"
    if {[dict exists $register_pins $key]} {
      dict set port_registers $key 1
    }
  }
}
foreach pin [get_fanin -to [get_ports $port_patterns] -startpoints_only -flat] {
  set key [get_full_name $pin]
  if {[dict exists $register_pins $key]} {
    dict set port_registers $key 1
  }
}
if {[dict size $port_registers] == 0} {
  fail "no register on a path to or from $port_patterns"
}

set port_offsets {}
foreach key [dict keys $port_registers] {
  set sink [dict get $register_pins $key]
  dict lappend port_offsets [dict get $sink group] [expr {[midway $sink] - $reference_mean}]
}

puts $out ""
puts $out "5  Port-path registers"
puts $out ""
puts $out [format "registers on paths to or from %s; reference = mean of %d registers of %s, %.1f ps," \
  $port_patterns [llength $reference] $core_clock $reference_mean]
puts $out "each arrival midway between early and late as the port budgets take it"
puts $out ""
puts $out [format "%-12s %9s %9s %9s %9s" group registers min max largest]
set every_offset [concat {*}[dict values $port_offsets]]
set port_low  [tcl::mathfunc::min {*}$every_offset]
set port_high [tcl::mathfunc::max {*}$every_offset]
set port_worst {0 ""}
foreach group $group_names {
  if {![dict exists $port_offsets $group]} {
    continue
  }
  set offsets [dict get $port_offsets $group]
  set low  [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set largest [expr {max(abs($low), abs($high))}]
  if {$largest > [lindex $port_worst 0]} {
    set port_worst [list $largest $group]
  }
  puts $out [format "%-12s %9d %9.1f %9.1f %9.1f" $group [llength $offsets] $low $high $largest]
}
puts $out [format "%-12s %9d %9.1f %9.1f %9.1f" all [llength $every_offset] $port_low $port_high \
  [expr {max(abs($port_low), abs($port_high))}]]
puts $out [format "spread of the port registers: %.1f ps" [expr {$port_high - $port_low}]]

# ----------------------------------------------------------------------
# Clock cells by group
# ----------------------------------------------------------------------

# Cells named for the trunk and the taps keep that name as their group.
# Every other cell takes the group of the sinks below it, or shared.
set map_rows {}
foreach cell $clock_cells {
  lassign $cell inst clock output
  set name   [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(clkbuf_sram_|clksram_)} $name]} {
    set kind sram
  } elseif {[regexp {^(clkdelay_|clktrim_)} $name]} {
    set kind delay
  } else {
    set kind tree
  }
  if {[string match clktrunk_* $name]} {
    set group trunk
  } elseif {[string match clktap_* $name]} {
    set group tap
  } else {
    set group [node_group $output]
  }
  dict lappend map_rows $group [join [list $name $master $kind $group $clock [plain_name $output]] "\t"]
}
set map [open $cell_map w]
puts $map [join {instance master kind group clock net} "\t"]
foreach group [concat trunk tap shared $report_groups] {
  if {[dict exists $map_rows $group]} {
    puts $map [join [dict get $map_rows $group] "\n"]
  }
}
close $map

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set core_rows [lsearch -all -inline -not -index 0 $group_rows $ring_clock]
set widest [lindex [lsort -real -index 5 $core_rows] end]
set earliest [tcl::mathfunc::min {*}[lmap row $core_rows {lindex $row 3}]]
set latest   [tcl::mathfunc::max {*}[lmap row $core_rows {lindex $row 4}]]

puts $out ""
if {[llength $misses] > 0} {
  puts $out "misses"
  foreach miss $misses {
    puts $out "  $miss"
  }
}
puts $out [format "summary: %s, %d groups and %s, %d sinks, registers of %s from %.1f to %.1f ps, largest group\
  skew %.1f ps (%s), taps %s, largest unshared %.1f ps (%s), %d of %d SRAM rows in the window, port\
  registers within %.1f ps (%s)" \
  $corner [llength $group_names] $ring_clock [llength $sinks] $core_clock $earliest $latest \
  [lindex $widest 5] [lindex $widest 0] [expr {$tap_spread eq "" ? "none" : [format "%.1f ps apart" $tap_spread]}] \
  {*}$largest_unshared $in_window $sram_rows {*}$port_worst]
puts $out "misses: [llength $misses]"
close $out
file rename -force $report.partial $report
puts "wrote $report and $cell_map"

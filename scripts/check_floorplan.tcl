# ----------------------------------------------------------------------
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

set pnr_dir       $::env(PNR_DIR)
set floorplan_def [file join $pnr_dir 1_floorplan.def]
set placed_def    [file join $pnr_dir 10_place_detail.def]
if {[info exists ::env(PLACED_DEF)]} {
  set placed_def $::env(PLACED_DEF)
}

set failures 0

proc result {name faults {note ""}} {
  if {[llength $faults] == 0} {
    puts [format "PASS  %-14s %s" $name $note]
  } else {
    puts [format "FAIL  %-14s %s" $name [lindex $faults 0]]
    foreach fault [lrange $faults 1 9] {
      puts [format "      %-14s %s" "" $fault]
    }
    if {[llength $faults] > 10} {
      puts [format "      %-14s and %d more" "" [expr {[llength $faults] - 10}]]
    }
    incr ::failures
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set db   [ord::get_db]
set tech [$db getTech]
set unit [$tech getDbUnitsPerMicron]

proc um {units} {
  return [expr {double($units) / $::unit}]
}

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# ----------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------

# The floorplan's DEF is read as text, since one session holds one design.
# Its rows cover the L's core and its components are the synthesized ones.
set file [open $floorplan_def]
set core_area 0.0
set cell_area 0.0
foreach lib [$db getLibs] {
  set site [$lib findSite $flow_site]
  if {$site ne "NULL"} {
    set site_area [expr {[um [$site getWidth]] * [um [$site getHeight]]}]
  }
}
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY (\d+)} $line -> sites_x sites_y]} {
    set core_area [expr {$core_area + $sites_x * $sites_y * $site_area}]
  } elseif {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
    set lib_master [$db findMaster $master]
    set cell_area [expr {$cell_area + [um [$lib_master getWidth]] * [um [$lib_master getHeight]]}]
  }
}
close $file
set utilization [expr {$cell_area / $core_area}]
set faults {}
if {abs($utilization - $floorplan_utilization) > $floorplan_utilization_tolerance} {
  lappend faults [format "%.1f%% of the core, against %.1f%% within %.1f points" \
    [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}] \
    [expr {100 * $floorplan_utilization_tolerance}]]
}
result utilization $faults [format "%.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]

# ----------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------

read_def $placed_def
set block [ord::get_db_block]

set die     [$block getDieArea]
set width   [$die xMax]
set height  [$die yMax]
set notch_x [expr {round($width  * (1.0 - $floorplan_notch_width))}]
set notch_y [expr {round($height * (1.0 - $floorplan_notch_height))}]

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

set faults {}
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "[plain $inst] is not placed"
  } elseif {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
    lappend faults "[plain $inst] leaves the die"
  } elseif {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend faults "[plain $inst] lies in the notch"
  }
  incr count
}
result keep-outs $faults "$count instances clear of the notch"

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == 0} {
    return [list left [$box yMin]]
  }
  if {[$box yMin] == 0} {
    return [list bottom [$box xMin]]
  }
  if {[$box xMax] == $::notch_x && [$box yMin] >= $::notch_y} {
    return [list notch [$box yMin]]
  }
  if {[$box yMax] == $::notch_y && [$box xMin] >= $::notch_x} {
    return [list notch [$box xMin]]
  }
  return [list elsewhere 0]
}

set faults {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set group ""
  foreach candidate $pin_groups {
    foreach pattern [lindex $candidate 0] {
      if {$group eq "" && [string match $pattern $port]} {
        set group $candidate
      }
    }
  }
  lassign $group patterns edge from to
  if {[llength [$bterm getBPins]] == 0} {
    lappend faults "$port has no pin"
    continue
  }
  lassign [pin_edge $bterm] side position
  if {$side ne $edge} {
    lappend faults "$port is on the $side edge, not $edge"
    continue
  }
  set size [expr {$edge eq "left" ? $height : $width}]
  if {$edge ne "notch" && ($position < $from * $size - 1 || $position > $to * $size + 1)} {
    lappend faults [format "%s lies at %.1f um, outside %.2f to %.2f of the edge" \
      $port [um $position] $from $to]
  }
  incr count
}
result pin-sides $faults "$count ports"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set faults {}
array set lane_x {}
array set lane_cells {}
foreach inst [$block getInsts] {
  if {[regexp $macro_lane_pattern [plain $inst] -> lane] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set lane_x($lane) [expr {[info exists lane_x($lane)] ? $lane_x($lane) + [$box xMin] : [$box xMin]}]
    incr lane_cells($lane)
  }
}
set banks 0
set tables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [plain $inst]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  if {$master eq $macro_bank_master} {
    incr banks
    regexp $macro_pair_pattern $name -> pair bank
    set wanted [expr {$bank == 0 ? "MY" : "R0"}]
    if {$orient ne $wanted} {
      lappend faults "$name is $orient, not $wanted"
    }
    set pair_box($pair,$bank) $box
  } elseif {$master eq $macro_table_master} {
    incr tables
    regexp $macro_lane_pattern $name -> lane
    if {$orient ne "MY"} {
      lappend faults "$name is $orient, not MY"
    } elseif {[info exists lane_cells($lane)]
              && $lane_x($lane) / $lane_cells($lane) < [$box xMax]} {
      lappend faults "$name is not on the west side of its lane"
    }
  }
}
foreach key [array names pair_box *,0] {
  set pair [lindex [split $key ,] 0]
  set channel [expr {[$pair_box($pair,1) xMin] - [$pair_box($pair,0) xMax]}]
  if {[$pair_box($pair,0) yMin] != [$pair_box($pair,1) yMin]
      || abs([um $channel] - $macro_pair_channel) > 0.06} {
    lappend faults [format "pair %d: banks do not face a %.1f um channel" $pair $macro_pair_channel]
  }
}
result macros $faults "$banks banks in pairs facing their channels, $tables tables"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc root_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source [$term getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
          set iterm [$source findITerm CLK]
        } else {
          foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
              set iterm $input
            }
          }
        }
      }
    }
  }
  return ""
}

# next scan input or scan output behind a net, through buffers and inverters
proc scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [output_term $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_next [$output getNet]]
      }
    }
  }
  return $found
}

# scan enables behind a net, through buffers and inverters
proc enable_tree {net inversions depth} {
  set reached 0
  set inverted 0
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      if {$inversions % 2 == 0} {
        incr reached
      } else {
        incr inverted
      }
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind] && $depth < 32} {
      set step [expr {$kind eq "INV" ? 1 : 0}]
      lassign [enable_tree [[output_term $inst] getNet] [expr {$inversions + $step}] \
        [expr {$depth + 1}]] more wrong wide
      incr reached $more
      incr inverted $wrong
      set widest [expr {max($widest, $wide)}]
    }
  }
  return [list $reached $inverted $widest]
}

set faults {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_count [expr {$scan_core_chains + 1}]
set core_lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain == $scan_ring_chain ? $scan_ring_clock : $scan_core_clock}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "chain $chain has no scan input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain reaches [llength $next] scan pins after $length flops"
      break
    }
    set term [lindex $next 0]
    if {[string match *dbBTerm* $term]} {
      if {[$term getName] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on [$term getName]"
      }
      break
    }
    set last [$term getInst]
    if {[root_clock $last] ne $clock} {
      lappend faults "chain $chain holds [plain $last], not clocked by $clock"
    }
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at [plain $last]"
      break
    }
  }
  incr stitched $length
  if {$chain != $scan_ring_chain} {
    lappend core_lengths $length
  }

  # The last flop's D must not come from a flop of the other clock, at
  # most through buffers and inverters.
  set net [expr {$last eq "" ? "NULL" : [[$last findITerm D] getNet]}]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source [$term getInst]
      }
    }
    if {$source eq "" || [[$source getMaster] isBlock]} {
      break
    }
    if {[[$source getMaster] isSequential]} {
      if {[root_clock $source] ne $clock} {
        lappend faults "chain $chain ends on the synchronizer stage [plain $last]"
      }
      break
    }
    if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
      break
    }
    set net [[input_term $source] getNet]
  }
}
if {$stitched != $scan_flops} {
  lappend faults "chains hold $stitched of $scan_flops scan flops"
}
set lengths [lsort -integer $core_lengths]
if {[llength $lengths] > 0 && [lindex $lengths end] - [lindex $lengths 0] > 1} {
  lappend faults "$scan_core_clock chains range from [lindex $lengths 0] to [lindex $lengths end] flops"
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
lassign [enable_tree $enable_net 0 0] reached inverted widest
if {$reached != $scan_flops} {
  lappend faults "$scan_enable_port reaches $reached of $scan_flops scan enables, $inverted inverted"
}
if {$widest > $scan_enable_fanout} {
  lappend faults "a net of the $scan_enable_port tree drives $widest pins, over $scan_enable_fanout"
}

result chains $faults [format "%d chains, %s chains of %d to %d flops, %s tree fanout %d at most" \
  $chain_count $scan_core_clock [lindex $lengths 0] [lindex $lengths end] $scan_enable_port $widest]

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

proc level {layer} {
  return [[$::tech findLayer $layer] getRoutingLevel]
}

# the specification's top signal layer
set top [level M7]
set faults {}
foreach {name layer} [list \
    "signal routing" [lindex $route_signal_layers 1] \
    "clock routing"  [lindex $route_clock_layers 1] \
    "horizontal pins" $pin_layer_horizontal \
    "vertical pins"   $pin_layer_vertical] {
  if {[level $layer] > $top} {
    lappend faults "$name reaches $layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && [$layer getRoutingLevel] > $top} {
        lappend faults "port [$bterm getName] has a pin on [$layer getName]"
      }
      if {$supply && [$layer getName] ne $pdn_pin_layer} {
        lappend faults "supply [$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}
result layers $faults "signals on M7 and below, supply pins on $pdn_pin_layer"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

# ----------------------------------------------------------------------
# common.tcl   Loading, saving and checks shared by the stages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set pnr_dir    $::env(PNR_DIR)

# registers of planned later clock arrival, which no chain starts or ends on
set late_registers {}
set report_dir [file join $pnr_dir reports]
file mkdir $report_dir

set_thread_count $flow_threads

# ----------------------------------------------------------------------
# Loading and saving
# ----------------------------------------------------------------------

proc read_timing_libraries {} {
  foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
}

proc read_constraints {} {
  # A pattern that matches nothing is only a warning in the timer, and
  # such a constraint would silently drop out, so it stops the stage.
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*not found.*$} $messages line]} {
    error "constraint matches nothing: $line"
  }
  source $::env(WIRE_RC)
}

# Extra setup on the late changes' registers, for placement and repair
proc hold_eco_margins {} {
  foreach margin $::eco_setup_margins {
    lassign $margin pattern uncertainty
    set pins [get_pins -hierarchical $pattern/CLK]
    if {[llength $pins] == 0} {
      error "late-change margin: no register matches $pattern"
    }
    set_clock_uncertainty -setup $uncertainty $pins
    puts [format "late-change margin: %d registers %s at %.1f ps of setup uncertainty" \
      [llength $pins] $pattern $uncertainty]
  }
}

proc load_stage {name} {
  read_timing_libraries
  read_db [file join $::pnr_dir $name.odb]
  read_constraints
}

proc save_stage {name} {
  write_db  [file join $::pnr_dir $name.odb]
  write_def [file join $::pnr_dir $name.def]
}

# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Bounding box of the die and the notch, in microns
proc outline {} {
  set die [[ord::get_db_block] getDieArea]
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  set notch_x [expr {$width  * (1.0 - $::floorplan_notch_width)}]
  set notch_y [expr {$height * (1.0 - $::floorplan_notch_height)}]
  return [list $width $height $notch_x $notch_y]
}

# M4 and M5 tracks both start 0.012 um from the die's corner.
proc on_track {position} {
  set steps [expr {round(($position - $::pin_track_offset) / $::pin_track)}]
  return [expr {$::pin_track_offset + $steps * $::pin_track}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Region of the lane or bank pair that an instance name belongs to
proc unit_region_name {name} {
  if {[regexp $::macro_lane_pattern $name -> lane]} {
    return lane_$lane
  }
  if {[regexp {g_pair\[(\d+)\]} $name -> pair]} {
    return pair_$pair
  }
  return ""
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Port that clocks a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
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
    if {[string match ICG* [[$source getMaster] getName]]} {
      set iterm [$source findITerm CLK]
    } else {
      set inputs [signal_inputs $source]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Scan inputs and scan outputs that a net reaches through buffers and
# inverters, each with the inversions on the way.
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|DLL)} $master -> kind] && [[$iterm getMTerm] getName] ne "CLK"} {
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set step [expr {[string match *INV $kind] ? 1 : 0}]
        lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $loads
}

# A synchronizer's first stage takes its D straight from a flop of the
# other clock, at most through buffers and inverters.
proc first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} {
      return 0
    }
    if {[[$source getMaster] isSequential]} {
      return [expr {[clock_root $source] ne $root}]
    }
    set inputs [signal_inputs $source]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# A chain must not end on a synchronizer's first stage or on a register of
# planned later arrival, so the last flop that is neither moves to the end.
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $chain $index] ni $::first_stages && [lindex $chain $index] ni $::late_registers} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "chain holds only synchronizer first stages"
}

# Hold repair strings cells of one stage where one cell of more stages
# would do. Each string that feeds one pin alone becomes the smallest hold
# cell whose delay covers the string's. A scan hop between clock leaves
# that no single cell covers takes a lockup latch on its launching leaf,
# which opens half a period after the launch.
proc merge_hold_chains {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set index 0
  foreach inst [$block getInsts] {
    if {[string match hold_merged_* [$inst getName]] || [string match lockup_* [$inst getName]]} {
      incr index
    }
  }

  # last cell of each string, the one that drives a pin that is no hold cell
  set lasts {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [[[output_of $inst] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] == 1 && ![string match hold* [[[lindex $loads 0] getInst] getName]]} {
      lappend lasts $inst
    }
  }

  set merged 0
  set latched 0
  set removed 0
  foreach last $lasts {
    set output [[output_of $last] getNet]
    set end [lindex [lsearch -all -inline -not [lmap iterm [$output getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] {}] 0]
    if {![dict exists $::hold_cell_delays [[$last getMaster] getName]]} {
      continue
    }
    set cells [list $last]
    set delay [dict get $::hold_cell_delays [[$last getMaster] getName]]
    set net [[lindex [signal_inputs $last] 0] getNet]
    set known 1
    while 1 {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match hold* [[$driver getInst] getName]]
          || [llength [$net getITerms]] != 2} {
        break
      }
      set cell [$driver getInst]
      if {![dict exists $::hold_cell_delays [[$cell getMaster] getName]]} {
        set known 0
        break
      }
      set delay [expr {$delay + [dict get $::hold_cell_delays [[$cell getMaster] getName]]}]
      lappend cells $cell
      set net [[lindex [signal_inputs $cell] 0] getNet]
    }
    if {[llength $cells] < 2 || !$known} {
      continue
    }

    set master ""
    foreach {name cell_delay} $::hold_merge_masters {
      if {$cell_delay >= $delay} {
        set master $name
        break
      }
    }
    set first [lindex $cells end]
    set location [$first getLocation]
    if {$master eq ""} {
      # a scan hop from a flop on another leaf takes a latch, others stay
      set capture [$end getInst]
      set source [expr {$driver eq "" ? "" : [$driver getInst]}]
      if {[[$end getMTerm] getName] ne "SI" || $source eq ""
          || ![string match SDF* [[$source getMaster] getName]]
          || [[$source findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
        continue
      }
      set cell [odb::dbInst_create $block [$db findMaster $::scan_lockup_master] lockup_$index]
      set location [$source getLocation]
      incr latched
    } else {
      set cell [odb::dbInst_create $block [$db findMaster $master] hold_merged_$index]
      incr merged
    }
    foreach old $cells {
      set old_output [[output_of $old] getNet]
      odb::dbInst_destroy $old
      if {$old_output ne $output} {
        odb::dbNet_destroy $old_output
      }
      incr removed
    }
    if {[string match lockup_* [$cell getName]]} {
      [$cell findITerm D] connect $net
      [$cell findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$cell findITerm Q] connect $output
    } else {
      [lindex [signal_inputs $cell] 0] connect $net
      [output_of $cell] connect $output
    }
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    incr index
  }
  puts "hold: $removed cells in strings became $merged single hold cells and $latched lockup latches"
}

# Follows every chain from scan_in to scan_out, checks the chains against
# the scan targets and writes their order for the scan flush simulation.
# ASAP7's scan flops drive QN only, so every flop inverts the shifted bit.
proc trace_chains {path} {
  set block [ord::get_db_block]
  set chain_count [expr {$::scan_core_chains + 1}]
  set lines {}
  set stitched 0
  set core_lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set flops {}
    while 1 {
      set loads [scan_loads $net $inversions]
      if {[llength $loads] != 1} {
        error "chain $chain splits or stops after [llength $flops] flops"
      }
      lassign [lindex $loads 0] term inversions
      if {[string match *dbBTerm* $term]} {
        if {[$term getName] ne "scan_out\[$chain\]"} {
          error "chain $chain ends on [$term getName]"
        }
        break
      }
      set inst [$term getInst]
      lappend flops [list [plain_name $inst] $inversions]
      set net [[$inst findITerm QN] getNet]
      incr inversions
      set root [clock_root $inst]
      set wanted [expr {$chain == $::scan_ring_chain ? $::scan_ring_clock : $::scan_core_clock}]
      if {$root ne $wanted} {
        error "chain $chain holds [plain_name $inst] on $root"
      }
    }
    set clock [expr {$chain == $::scan_ring_chain ? $::scan_ring_clock : $::scan_core_clock}]
    lappend lines [format "chain %2d %-8s %6d %6d" $chain $clock [llength $flops] $inversions]
    set position 0
    foreach flop $flops {
      lappend lines [format "flop  %2d %6d %6d  %s" $chain $position [lindex $flop 1] [lindex $flop 0]]
      incr position
    }
    incr stitched [llength $flops]
    if {$chain != $::scan_ring_chain} {
      lappend core_lengths [llength $flops]
    }
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$stitched != $scan_flops} {
    error "chains hold $stitched of $scan_flops scan flops"
  }
  set lengths [lsort -integer $core_lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    error "chains on $::scan_core_clock range from [lindex $lengths 0] to [lindex $lengths end] flops"
  }

  set file [open $path w]
  puts $file "# chain  index clock length inversions"
  puts $file "# flop   chain position inversions_before instance"
  puts $file [join $lines "\n"]
  close $file
  puts "scan: $chain_count chains, $stitched flops, $::scan_core_clock chains of\
    [lindex $lengths 0] to [lindex $lengths end], written to $path"
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Every macro lies inside the L, clear of the notch and of the other
# macros, on the row grid and with its pins on M4 tracks.
proc check_macros {} {
  lassign [outline] width height notch_x notch_y
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set row    [lindex [$block getRows] 0]
  set site   [$row getSite]
  set row_x  [[$block getCoreArea] xMin]
  set row_y  [[$block getCoreArea] yMin]
  set track  [dbu $::pin_track]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    set box  [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$x1 > [dbu $notch_x] && $y1 > [dbu $notch_y]} {
      lappend faults "$name reaches into the notch"
    }
    if {($x0 - $row_x) % [$site getWidth] != 0 || ($y0 - $row_y) % [$site getHeight] != 0} {
      lappend faults "$name is off the placement grid"
    }
    if {$y0 % $track != 0} {
      lappend faults "$name has its pins off the M4 tracks"
    }
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "macros: [llength $boxes] legal"
}

# Every instance has its supply pins on the supply nets.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list $::pdn_power $::pdn_ground]} {
        if {$open < 10} {
          puts "unconnected supply: [plain_name $inst]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on $::pdn_power or $::pdn_ground"
  }
  puts "supplies: every supply pin connected"
}

proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    error "constraints leave endpoints or registers untimed"
  }
}

proc report_timing_summary {stage} {
  set path [file join $::report_dir $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $path
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $path
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# ----------------------------------------------------------------------
# hold_buffers.tcl   Hold buffers by endpoint class and setup slack
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set report        $::env(HOLD_REPORT)
set critical_ps   $::env(HOLD_CRITICAL_PS)
set buffer_prefix hold

# ----------------------------------------------------------------------
# Load at the slow corner
# ----------------------------------------------------------------------

read_timing_libraries
read_db $::env(HOLD_DATABASE)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------
# Endpoints of each buffer chain
# ----------------------------------------------------------------------

# A hold buffer drives other hold buffers or the endpoints it delays. The
# chain is followed to the pins that are not hold buffers' inputs.
proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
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

proc end_class {end} {
  if {[string match "*dbBTerm*" [$end getName]] || [catch {$end getInst}]} {
    return "output port"
  }
  set inst   [$end getInst]
  set master [$inst getMaster]
  set pin    [[$end getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[$master isSequential]} {
    if {$pin eq "SI"} {
      return "scan input"
    }
    if {$pin eq "SE"} {
      return "scan enable"
    }
    return "register data"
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

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffers 0
set total_area 0.0
array set count {}
array set area {}
array set tight {}
set classes {}
set tight_lines {}
foreach inst [$block getInsts] {
  if {![string match "${buffer_prefix}*" [$inst getName]]} {
    continue
  }
  incr buffers
  set ends [chain_ends $inst]
  if {[llength $ends] == 0} {
    error "hold buffer [$inst getName] reaches no endpoint"
  }
  set end   [lindex $ends 0]
  set class [end_class $end]
  if {$class eq "output port"} {
    set end_name [$end getName]
    set unit top
  } else {
    set end_name "[[$end getInst] getName]/[[$end getMTerm] getName]"
    set unit [unit_of [[$end getInst] getName]]
  }
  set key "$class|$unit"
  if {![info exists count($key)]} {
    set count($key) 0
    set area($key) 0.0
    set tight($key) 0
    lappend classes $key
  }
  incr count($key)
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  set area($key) [expr {$area($key) + $cell_area}]
  set total_area [expr {$total_area + $cell_area}]

  # setup slack through the buffer's output at the grade's period
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [get_pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]]
    }
  }
  set slack [get_property $output slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  if {$slack < $critical_ps} {
    incr tight($key)
    lappend tight_lines [format "%9.1f  %-12s %s -> %s" $slack [$inst getName] $class $end_name]
  }
}
if {$buffers == 0} {
  error "no hold buffer (${buffer_prefix}*) in $::env(HOLD_DATABASE)"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set file [open $report w]
puts $file [format "hold buffers: %d, setup slack through each at the constraints' period" $buffers]
puts $file [format "%-16s %-14s %8s %12s %10s" class unit buffers "below [format %.0f $critical_ps] ps" "area um2"]
foreach key [lsort $classes] {
  lassign [split $key |] class unit
  puts $file [format "%-16s %-14s %8d %12d %10.2f" $class $unit $count($key) $tight($key) $area($key)]
}
puts $file [format "%-16s %-14s %8d %12s %10.2f" all "" $buffers "" $total_area]
puts $file "\nbuffers on paths below [format %.0f $critical_ps] ps of setup slack, worst first"
foreach line [lsort -real -index 0 $tight_lines] {
  puts $file $line
}
close $file
puts "hold buffers: $buffers, report in $report"

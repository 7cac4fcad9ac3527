# ----------------------------------------------------------------------
# sram_group_latency.tcl   Hold cost of a later clock on SRAM feeders
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set corner  $::env(LATENCY_CORNER)
set report  $::env(LATENCY_REPORT)
set latency $::env(LATENCY_PS)

if {$corner eq "slow"} {
  set libraries [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
} elseif {$corner eq "fast"} {
  set libraries [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
} else {
  error "LATENCY_CORNER must be slow or fast, not $corner"
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(LATENCY_DATABASE)
read_spef -corner $corner $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_lane\[\d+\]|g_pair\[\d+\])} [string map {\\ {}} $name] -> unit]} {
    regsub {\[\d+\]} $unit {} unit
    return $unit
  }
  return top
}

# Registers that launch into SRAM inputs, by unit, and the hold buffers in
# front of each SRAM input pin
array set members {}
array set saved {}
array set saved_area {}
array set counted {}
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match *_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set units {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start direction] ne "input" || ![get_property $start is_register_clock]} {
        continue
      }
      set register [get_property [get_property $start instance] full_name]
      set unit [unit_of $register]
      set members($unit,$register) 1
      if {$unit ni $units} {
        lappend units $unit
      }
    }
    if {[llength $units] == 0} {
      continue
    }
    set unit [lindex $units 0]
    if {$unit ni $groups} {
      lappend groups $unit
      set saved($unit) 0
      set saved_area($unit) 0.0
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match hold* [[$driver getInst] getName]]} {
        break
      }
      set cell [$driver getInst]
      if {![info exists counted([$cell getName])]} {
        set counted([$cell getName]) 1
        set master [$cell getMaster]
        incr saved($unit)
        set saved_area($unit) [expr {$saved_area($unit) + [$master getWidth] * [$master getHeight] / 1.0e6}]
      }
      set net [[lindex [signal_inputs $cell] 0] getNet]
    }
  }
}
if {[llength $groups] == 0} {
  error "no register launches into an SRAM input in $::env(LATENCY_DATABASE)"
}

# ----------------------------------------------------------------------
# Hold buffer delay at this corner
# ----------------------------------------------------------------------

set delays {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [string match HB1* [[$inst getMaster] getName]]} {
    set input  [get_pins "[$inst getName]/A"]
    set output [get_pins "[$inst getName]/Y"]
    set from [get_property $input arrival_min_rise]
    set to   [get_property $output arrival_min_rise]
    if {[string is double -strict $from] && [string is double -strict $to]} {
      lappend delays [expr {$to - $from}]
    }
  }
  if {[llength $delays] >= 200} {
    break
  }
}
if {[llength $delays] == 0} {
  error "no HB1 hold buffer to time"
}
set buffer_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

# ----------------------------------------------------------------------
# Data inputs of each group against the latency
# ----------------------------------------------------------------------

set out [open $report w]
puts $out "SRAM feeder groups, corner $corner, a later clock of $latency ps on each group"
puts $out "database $::env(LATENCY_DATABASE), parasitics $::env(LATENCY_SPEF)"
puts $out [format "mean HB1 hold buffer delay: %.1f ps over %d buffers" $buffer_delay [llength $delays]]
puts $out ""
puts $out [format "%-12s %9s %11s %11s %11s %11s %11s" group registers sram_hold sram_area \
  inputs_short deficit_ps buffers_est]
foreach unit $groups {
  set registers [lmap key [array names members "$unit,*"] {lindex [split $key ,] 1}]
  set short 0
  set deficit 0.0
  set needed 0
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells $register]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]
          || [get_property $pin is_clock]} {
        continue
      }
      set name [get_property $pin name]
      if {$name in {SI SE}} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$slack < $latency} {
        incr short
        set missing [expr {$latency - $slack}]
        set deficit [expr {$deficit + $missing}]
        incr needed [expr {int(ceil($missing / $buffer_delay))}]
      }
    }
  }
  puts $out [format "%-12s %9d %11d %11.2f %11d %11.1f %11d" $unit [llength $registers] $saved($unit) \
    $saved_area($unit) $short $deficit $needed]
}
close $out
puts "wrote $report"

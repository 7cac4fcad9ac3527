# ----------------------------------------------------------------------
# sram_gate_offset.tcl   SRAM clock-gate offset and SRAM path slack
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(GATE_CORNER)
set report $::env(GATE_REPORT)

# One corner a session, as sign-off times them.
if {$corner eq "slow"} {
  set libraries [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
} elseif {$corner eq "fast"} {
  set libraries [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
} else {
  error "GATE_CORNER must be slow or fast, not $corner"
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(GATE_DATABASE)
set ::clock_tree_built 1
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
  read_spef -corner $corner $::env(GATE_SPEF)
  read_constraints
  set parasitics "extracted ($::env(GATE_SPEF))"
} else {
  read_constraints
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

proc rise_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "no arrival at $pin_name"
  }
  return $value
}

# Worst slack of the paths given, or an error if there are none
proc worst_slack {side arguments} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path for $arguments"
  }
  return $worst
}

set block [ord::get_db_block]
set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} \
    [lsearch -all -inline -not [$block getInsts] NULL]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram [plain_name $inst]
  # the SRAM's clock gate, behind its buffer and any trim cells
  set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
  for {set depth 0} {$depth < 16 && [regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {incr depth} {
    set gate [[driver_of [[lindex [signal_inputs $gate] 0] getNet]] getInst]
  }
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "$sram is not clocked through a clock gate"
  }
  # registers that launch into the SRAM's inputs
  set register_arrivals {}
  foreach start [get_fanin -to [get_pins "[$inst getName]/*_in*"] -startpoints_only -flat] {
    if {[get_property $start direction] eq "input" && [get_property $start is_register_clock]} {
      lappend register_arrivals [rise_arrival [get_full_name $start]]
    }
  }
  if {[llength $register_arrivals] == 0} {
    error "no register feeds $sram"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

  # registers below the gate's own tree net, on leaves of planned latency
  # aside: what the gate's and its copy's delay stand against
  set tree_arrivals {}
  set tree_net [[$gate findITerm CLK] getNet]
  set feed [driver_of $tree_net]
  if {$feed ne "" && [string match clksram_* [[$feed getInst] getName]]} {
    set tree_net [[lindex [signal_inputs [$feed getInst]] 0] getNet]
  }
  set queue [list $tree_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {$load eq $gate || [regexp {^(clkdelay_|clksram_)} [$load getName]]} {
        continue
      }
      if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend tree_arrivals [rise_arrival "[$load getName]/CLK"]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} [$master getName]]} {
        set output [output_of $load]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {[llength $tree_arrivals] == 0} {
    error "no register below the clock gate of $sram"
  }
  set tree_mean [expr {[tcl::mathop::+ {*}$tree_arrivals] / [llength $tree_arrivals]}]

  set gate_name  [plain_name $gate]
  set gate_in    [rise_arrival "[$gate getName]/CLK"]
  set gate_out   [rise_arrival "[$gate getName]/GCLK"]
  set pin        [rise_arrival "[$inst getName]/clk"]
  set clock_pin  [get_pins "[$inst getName]/clk"]
  set setup_from [worst_slack max [list -from $clock_pin]]
  set hold_to    [worst_slack min [list -to [get_pins "[$inst getName]/*_in*"]]]
  set enable     [worst_slack max [list -to [get_pins "[$gate getName]/ENA"]]]
  lappend rows [list $sram [$gate getMaster] $gate_in [expr {$gate_out - $gate_in}] $pin \
    [expr {$pin - $tree_mean}] $register_mean [expr {$pin - $register_mean}] $setup_from $hold_to $enable]
}

# ----------------------------------------------------------------------
# Planned latency
# ----------------------------------------------------------------------

# Registers on the late leaves, by unit, against every other register of
# the core clock
set others {}
array set late {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [clock_root $inst] ne $scan_core_clock} {
    continue
  }
  set arrival [rise_arrival "[$inst getName]/CLK"]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {[string match clknet_delay_* $leaf]} {
    if {![regexp {^(u_[a-z_]+|g_[a-z]+)} [plain_name $inst] -> unit]} {
      set unit latches
    }
    lappend late($unit) [list $leaf $arrival]
  } else {
    lappend others $arrival
  }
}
if {[llength $others] == 0} {
  error "no register of $scan_core_clock off the late leaves"
}
set others_mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
set latency_rows {}
foreach unit [lsort [array names late]] {
  set leaves [lsort -unique [lmap entry $late($unit) {lindex $entry 0}]]
  set lags [lmap entry $late($unit) {expr {[lindex $entry 1] - $others_mean}}]
  lappend latency_rows [list $unit [llength $lags] [llength $leaves] \
    [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}] [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $report w]
puts $out "SRAM clock-gate offset, corner $corner, parasitics $parasitics"
puts $out "database $::env(GATE_DATABASE)"
puts $out "times in ps; gate offset = SRAM clock pin arrival - mean arrival of the registers below the gate's tree net"
puts $out "(late leaves aside); feeder offset = SRAM clock pin arrival - mean arrival of the registers that feed its inputs"
puts $out [format "registers of $scan_core_clock off the late leaves: %d, mean arrival %.1f ps" [llength $others] $others_mean]
puts $out "planned latency = arrival of a late leaf's register - that mean"
puts $out [format "%-12s %9s %7s %9s %9s %9s" unit registers leaves mean min max]
foreach row $latency_rows {
  puts $out [format "%-12s %9d %7d %9.1f %9.1f %9.1f" {*}$row]
}
if {[llength $latency_rows] == 0} {
  puts $out "no late leaves in this layout"
}
puts $out ""
puts $out "setup_from = worst setup slack of the SRAM's read paths; hold_to = worst hold slack at its inputs;"
puts $out "enable = worst setup slack at its clock gate's enable"
puts $out [format "%-44s %8s %8s %8s %8s %8s %8s %10s %10s %8s" sram gate_in gate_dly sram_pin gate_off \
  feed_mean feed_off setup_from hold_to enable]
set gate_offsets {}
set offsets {}
foreach row $rows {
  lassign $row sram master gate_in gate_delay pin gate_offset register_mean offset setup_from hold_to enable
  lappend gate_offsets $gate_offset
  lappend offsets $offset
  puts $out [format "%-44s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %8.1f" $sram $gate_in $gate_delay \
    $pin $gate_offset $register_mean $offset $setup_from $hold_to $enable]
}
puts $out [format "gate offset: min %.1f max %.1f ps; feeder offset: min %.1f max %.1f ps; over %d SRAMs" \
  [tcl::mathfunc::min {*}$gate_offsets] [tcl::mathfunc::max {*}$gate_offsets] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
close $out
puts "wrote $report"

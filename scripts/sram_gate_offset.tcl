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
  set leaf [[driver_of [[$inst findITerm clk] getNet]] getInst]
  set gate [[driver_of [[lindex [signal_inputs $leaf] 0] getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "$sram is not clocked through a clock gate"
  }
  set parent [[$gate findITerm CLK] getNet]

  # registers on the other leaves of the gate's parent net
  set register_arrivals {}
  foreach iterm [$parent getITerms] {
    set sibling [$iterm getInst]
    if {![$iterm isInputSignal] || $sibling eq $gate} {
      continue
    }
    set output [output_of $sibling]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "CLK" && [$master isSequential]} {
        lappend register_arrivals [rise_arrival "[[$sink getInst] getName]/CLK"]
      }
    }
  }
  if {[llength $register_arrivals] == 0} {
    error "no register leaf beside the gate of $sram"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

  set gate_name  [plain_name $gate]
  set gate_in    [rise_arrival "[$gate getName]/CLK"]
  set gate_out   [rise_arrival "[$gate getName]/GCLK"]
  set pin        [rise_arrival "[$inst getName]/clk"]
  set clock_pin  [get_pins "[$inst getName]/clk"]
  set setup_from [worst_slack max [list -from $clock_pin]]
  set hold_to    [worst_slack min [list -to [get_pins "[$inst getName]/*_in*"]]]
  lappend rows [list $sram [$gate getMaster] $gate_in [expr {$gate_out - $gate_in}] $pin \
    $register_mean [expr {$pin - $register_mean}] $setup_from $hold_to]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $report w]
puts $out "SRAM clock-gate offset, corner $corner, parasitics $parasitics"
puts $out "database $::env(GATE_DATABASE)"
puts $out "times in ps; offset = SRAM clock pin arrival - mean arrival of the registers on the gate's parent net"
puts $out [format "%-44s %9s %9s %9s %9s %9s %11s %11s" sram gate_in gate_dly sram_pin regs_mean offset setup_from hold_to]
set offsets {}
foreach row $rows {
  lassign $row sram master gate_in gate_delay pin register_mean offset setup_from hold_to
  lappend offsets $offset
  puts $out [format "%-44s %9.1f %9.1f %9.1f %9.1f %9.1f %11.1f %11.1f" $sram $gate_in $gate_delay $pin \
    $register_mean $offset $setup_from $hold_to]
}
puts $out [format "offset: min %.1f max %.1f ps over %d SRAMs" [tcl::mathfunc::min {*}$offsets] \
  [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
close $out
puts "wrote $report"

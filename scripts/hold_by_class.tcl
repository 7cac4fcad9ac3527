# ----------------------------------------------------------------------
# hold_by_class.tcl   Hold by path class and port-group margins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set mode   $::env(TIMING_MODE)
set report $::env(TIMING_REPORT)

# group, inputs, outputs, hold checked
set port_groups {
  {samp  {samp_tdata* samp_tdest* samp_tvalid samp_tlast} {samp_tready}                  1}
  {cand  {cand_valid cand_data*}                          {cand_ready}                   1}
  {res   {res_tready}                                     {res_tdata* res_tvalid res_tlast} 1}
  {ring  {ring_in_*}                                      {ring_out_*}                   1}
  {scan  {scan_en scan_mode scan_in*}                     {scan_out*}                    1}
  {reset {rst_n ring_rst_n}                               {}                             0}
}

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
read_db $::env(TIMING_DATABASE)

# The extraction is read before the constraints, so that at_mean_arrival
# measures the tree with its wires, as sign-off does.
read_spef -corner slow $::env(TIMING_SPEF)
read_spef -corner fast $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

# Worst path of those given, as {slack startpoint endpoint}, or {} if none
proc worst_path {corner side arguments} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 \
      -sort_by_slack {*}$arguments] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_names [plain_name $inst] 1
  }
}
set internal_starts [concat [all_registers] [get_cells [dict keys $sram_names]]]

set lines {}
set faults {}
proc record {class group corner side worst} {
  if {$worst eq ""} {
    lappend ::faults "$class $group has no timed path"
    lappend ::lines [format "%-12s %-6s %-5s %-5s %9s" $class $group $corner $side none]
    return
  }
  lassign $worst slack start end
  if {$slack < 0} {
    lappend ::faults "$class $group misses by [format %.2f $slack] ps"
  }
  lappend ::lines [format "%-12s %-6s %-5s %-5s %9.2f  %s -> %s" $class $group $corner $side $slack \
    $start $end]
  return $slack
}

# Hold at the fast corner, by class. Paths from registers and SRAMs are
# taken worst first, one per endpoint, and split by where they end.
set paths [find_timing_paths -path_delay min -corner fast -from $internal_starts \
  -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set sram_worst {}
set internal_worst {}
foreach path $paths {
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    continue
  }
  set entry [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name $end]]
  if {[dict exists $sram_names [get_full_name [$end instance]]]} {
    if {$sram_worst eq ""} {
      set sram_worst $entry
    }
  } elseif {$internal_worst eq ""} {
    set internal_worst $entry
  }
}
set class_slacks {}
lappend class_slacks [record "SRAM inputs" - fast hold $sram_worst]
lappend class_slacks [record internal - fast hold $internal_worst]

set margins {}
foreach group $port_groups {
  lassign $group name inputs outputs hold_checked
  set input_ports  [expr {[llength $inputs]  ? [get_ports $inputs]  : {}}]
  set output_ports [expr {[llength $outputs] ? [get_ports $outputs] : {}}]
  set margin [list $name]
  foreach {class ports direction} [list "from inputs" $input_ports -from "to outputs" $output_ports -to] {
    if {[llength $ports] == 0} {
      lappend margin - -
      continue
    }
    lappend margin [record $class $name slow setup [worst_path slow max [list $direction $ports]]]
    if {$hold_checked} {
      set slack [record $class $name fast hold [worst_path fast min [list $direction $ports]]]
      lappend class_slacks $slack
      lappend margin $slack
    } else {
      lappend margin -
    }
  }
  lappend margins $margin
}

# The classes must hold every endpoint, so their least is the worst hold.
set worst_hold [worst_slack -min -corner fast]
set worst_class [tcl::mathfunc::min {*}[lmap slack $class_slacks {
  expr {$slack eq "" ? 1e9 : $slack}
}]]
if {abs($worst_hold - $worst_class) > 0.01} {
  lappend faults [format "worst hold %.2f ps lies in no class (least class %.2f ps)" $worst_hold \
    $worst_class]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set file [open $report w]
foreach channel [list stdout $file] {
  puts $channel "mode $mode: worst setup [format %.2f [worst_slack -max -corner slow]] ps (slow),\
    worst hold [format %.2f $worst_hold] ps (fast)"
  puts $channel ""
  puts $channel [format "%-12s %-6s %-5s %-5s %9s  %s" class group corner check slack path]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel [format "%-6s %10s %10s %10s %10s" group "setup in" "hold in" "setup out" "hold out"]
  foreach margin $margins {
    lassign $margin name setup_in hold_in setup_out hold_out
    set values {}
    foreach value [list $setup_in $hold_in $setup_out $hold_out] {
      if {$value in {- ""}} {
        lappend values -
      } else {
        lappend values [format %.2f $value]
      }
    }
    puts $channel [format "%-6s %10s %10s %10s %10s" $name {*}$values]
  }
}
close $file

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL  $fault"
  }
  puts "hold_by_class: [llength $faults] faults"
  exit 1
}
puts "hold_by_class: every class timed and met"

# ----------------------------------------------------------------------
# eco_repair.tcl   Timing repair of a late change on spares
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set change $::env(ECO_CHANGE)
set pass   $::env(ECO_REPAIR_PASS)
set step   repair$pass
if {$pass > $eco_repair_passes} {
  error "eco: the change still misses timing after $eco_repair_passes repair passes"
}

# A pass that left a failing setup or hold figure of the change worse
# than it found it stops the repair, as a further pass of the same kind
# would not help.
set file [open [file join $report_dir eco_repair.rpt]]
set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
if {[llength $rows] >= 2} {
  lassign [lindex $rows end-1] -> setup_before hold_before
  lassign [lindex $rows end] -> setup_after hold_after
  if {($setup_after < $setup_before && $setup_after < $eco_repair_setup_margin)
      || ($hold_after < $hold_before && $hold_after < $eco_repair_hold_margin)} {
    error "eco: repair pass [expr {$pass - 1}] left the change's timing worse\
      (setup $setup_before to $setup_after ps, hold $hold_before to $hold_after ps)"
  }
}

# ----------------------------------------------------------------------
# Load at both corners
# ----------------------------------------------------------------------

# The layout and parasitics are those that the last finish timed.
define_corners slow fast
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_LAYOUT)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
read_spef [file join $pnr_dir eco.spef]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Change and free spares
# ----------------------------------------------------------------------

# cone cell or repair buffer by spare, in the order of the spare list
set owner    [dict create]
set spare_of [dict create]
set file [open $::env(ECO_SPARES)]
foreach line [split [string trim [read $file]] "\n"] {
  if {![string match #* $line]} {
    dict set owner [lindex $line 1] [lindex $line 0]
    dict set spare_of [lindex $line 0] [$block findInst [lindex $line 1]]
  }
}
close $file

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_g\d+$} [$inst getName]] && [[output_of $inst] getNet] eq "NULL"
      && [$inst getName] ni $eco_barred_spares} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

set pins [get_pins -of_objects [get_cells [dict keys $owner]] -filter "direction == output"]
set setup_ends [find_timing_paths -through $pins -path_delay max -corner slow \
  -group_path_count 100 -endpoint_path_count 1 -slack_max $eco_repair_setup_margin]
set hold_ends [find_timing_paths -through $pins -path_delay min -corner fast \
  -group_path_count 100 -endpoint_path_count 1 -slack_max $eco_repair_hold_margin]
puts "eco: pass $pass, [llength $setup_ends] setup and [llength $hold_ends] hold endpoints to repair"

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

set touched [dict create]
set actions {}
set buffers 0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched $net 1
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre of the drivers of an instance's inputs and the sinks of its
# output, as the spare choice of the change takes it
proc wanted_place {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend points [[$driver getInst] getLocation]
      }
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [[$other getInst] getLocation]
      }
    }
  }
  if {[llength $points] == 0} {
    return [$inst getLocation]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc free_spares {master} {
  if {[dict exists $::free $master]} {
    return [dict get $::free $master]
  }
  return {}
}

# Free spare of a master nearest a point, taken off the free list
proc take_spare {master point} {
  set best ""
  foreach spare [free_spares $master] {
    if {$best eq "" || [distance [$spare getLocation] $point] < [distance [$best getLocation] $point]} {
      set best $spare
    }
  }
  if {$best ne ""} {
    set rest [lsearch -all -inline -not -exact [free_spares $master] $best]
    dict set ::free $master $rest
    foreach iterm [signal_inputs $best] {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  return $best
}

proc group_of {spare} {
  regexp {^spare_(.*)_g\d+$} [$spare getName] -> group
  return $group
}

# The new spare takes every signal pin of the old one, whose inputs go
# back to their tie net and whose output is left open.
proc reassign {old new} {
  set tie [spare_tie_net [group_of $old]]
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$new findITerm $pin] connect $net
    touch $net
  }
  foreach iterm [signal_inputs $old] {
    $iterm connect $tie
  }
  touch $tie
  set name [dict get $::owner [$old getName]]
  dict unset ::owner [$old getName]
  dict set ::owner [$new getName] $name
  dict set ::spare_of $name $new
}

# A free spare buffer near a point drives the given sinks of a net.
proc buffer_sinks {net sinks point reason} {
  if {[dict size $::owner] >= $::eco_gate_limit} {
    lappend ::actions "none    [$net getName] needs a buffer beyond the gate limit of $::eco_gate_limit"
    return 0
  }
  set buffer [take_spare $::eco_repair_buffer $point]
  if {$buffer eq ""} {
    lappend ::actions "none    [$net getName] finds no free spare buffer"
    return 0
  }
  set name [format "%s_repair%d_%d" $::change $::pass $::buffers]
  set output [odb::dbNet_create $::block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  touch $net
  touch $output
  dict set ::owner [$buffer getName] buffer_$name
  lappend ::actions [format "buffer  %-24s %-26s %-5s %d sinks of %s" [$buffer getName] $name \
    $reason [llength $sinks] [$net getName]]
  incr ::buffers
  return 1
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

# A change's cell on a failing path moves to a nearer free spare of its
# master, in rounds, so that a cell whose neighbour moved can follow it.
# A path on which no cell can move has its longest net of the change
# split by a buffer, halfway between its driver and its far sinks.
set gain [dbu $eco_repair_gain]
set wire [dbu $eco_repair_wire]
foreach end $setup_ends {
  set path_pins [[$end path] pins]
  set cells {}
  foreach pin $path_pins {
    set inst [instance_of $pin]
    if {$inst ne "NULL" && [dict exists $owner [$inst getName]] \
        && [[$inst getMaster] getName] ne $eco_repair_buffer} {
      lappend cells [dict get $owner [$inst getName]]
    }
  }
  set moved 0
  for {set round 0} {$round < 3} {incr round} {
    set moves 0
    foreach cell [lsort -unique $cells] {
      set inst [dict get $spare_of $cell]
      set master [[$inst getMaster] getName]
      set wanted [wanted_place $inst]
      set now [distance [$inst getLocation] $wanted]
      set best ""
      foreach spare [free_spares $master] {
        if {$best eq "" || [distance [$spare getLocation] $wanted] < [distance [$best getLocation] $wanted]} {
          set best $spare
        }
      }
      if {$best eq "" || $now - [distance [$best getLocation] $wanted] < $gain} {
        continue
      }
      set spare [take_spare $master [$best getLocation]]
      lappend actions [format "move    %-12s %-24s %-24s %.1f um to %.1f um from its cells" $cell \
        [$inst getName] [$spare getName] [microns $now] [microns [distance [$spare getLocation] $wanted]]]
      reassign $inst $spare
      dict lappend free $master $inst
      incr moves
    }
    incr moved $moves
    if {$moves == 0} {
      break
    }
  }
  if {$moved > 0} {
    continue
  }

  set longest ""
  set span 0
  foreach pin $path_pins {
    set inst [instance_of $pin]
    if {$inst eq "NULL" || ![dict exists $owner [$inst getName]]} {
      continue
    }
    set net [[output_of $inst] getNet]
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    if {$length > $span} {
      set longest $net
      set span $length
      set driver $inst
    }
  }
  if {$longest eq "" || $span <= $wire || [dict exists $touched $longest]} {
    continue
  }
  set sinks {}
  set far {}
  foreach iterm [$longest getITerms] {
    if {[$iterm getInst] ne $driver && [$iterm isInputSignal]} {
      set place [[$iterm getInst] getLocation]
      if {[distance $place [$driver getLocation]] > $wire / 2} {
        lappend sinks $iterm
        lappend far $place
      }
    }
  }
  if {[llength $sinks] > 0} {
    set xs [lmap point $far {lindex $point 0}]
    set ys [lmap point $far {lindex $point 1}]
    lassign [$driver getLocation] x y
    set middle [list [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $x) / 2}] \
                     [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $y) / 2}]]
    buffer_sinks $longest $sinks $middle wire
  }
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# A spare buffer goes in front of each failing endpoint, if its setup
# slack leaves room for the buffer's delay.
foreach end $hold_ends {
  set pin [$end pin]
  set inst [instance_of $pin]
  if {$inst eq "NULL"} {
    lappend actions "none    [get_full_name $pin] is a port"
    continue
  }
  set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0]
  if {$setup ne "" && [$setup slack] * 1e12 < $eco_repair_hold_room} {
    lappend actions "none    [get_full_name $pin] has too little setup slack for a hold buffer"
    continue
  }
  set sink [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
  set net [$sink getNet]
  if {[dict exists $touched $net]} {
    continue
  }
  buffer_sinks $net [list $sink] [$inst getLocation] hold
}

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

set touched_nets [dict keys $touched]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: pass $pass, [llength [lsearch -all -inline -not $actions none*]] repairs,\
  [llength $touched_nets] nets to route"

set file [open [file join $report_dir $step.rpt] w]
puts $file [join $actions "\n"]
close $file
if {[dict size $touched] == 0} {
  error "eco: [llength $setup_ends] setup and [llength $hold_ends] hold endpoints fail, and no spare\
    can be moved or buffer taken for them"
}

set file [open [file join $pnr_dir ${step}_spares.txt] w]
puts $file "# cone_cell spare master x_um y_um wanted_x_um wanted_y_um"
dict for {spare name} $owner {
  set inst [$block findInst $spare]
  lassign [$inst getLocation] x y
  lassign [wanted_place $inst] wx wy
  puts $file [format "%s %s %s %.3f %.3f %.3f %.3f" $name $spare [[$inst getMaster] getName] \
    [microns $x] [microns $y] [microns $wx] [microns $wy]]
}
close $file

set names [lsort [lmap net $touched_nets {$net getName}]]
set file [open [file join $pnr_dir ${step}_nets.txt] w]
puts $file [join $names "\n"]
close $file

set file [open $::env(ECO_NETS)]
set all [split [string trim [read $file]] "\n"]
close $file
set file [open [file join $pnr_dir ${step}_all_nets.txt] w]
puts $file [join [lsort -unique [concat $all $names]] "\n"]
close $file

write_def [file join $pnr_dir ${step}_edit.def]

# ----------------------------------------------------------------------
# drop.tcl   SRAM clock gates held open for the drop check
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_db $::env(DROP_START)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------

set gate_pattern {^(g_pair\[\d+\]\.u_pair\.g_bank\[\d+\]\.u_bank|g_lane\[\d+\]\.u_lane\.u_table)\.u_clock_gate\.u_icg$}
set gates {}
set srams 0
foreach inst [$block getInsts] {
  if {[regexp $gate_pattern [plain_name $inst]]} {
    lappend gates $inst
  }
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    incr srams
  }
}
if {[llength $gates] != $srams || $srams == 0} {
  error "drop: [llength $gates] SRAM clock gates for $srams SRAMs"
}

# ----------------------------------------------------------------------
# Spares that drive a one
# ----------------------------------------------------------------------

# Every input of a spare gate is on its group's tie-low net, so an
# inverting spare drives a constant one. These stand in for tie-high
# cells, which the layout has none of, and keep every cell in place.
# XNOR2 gives a one as well, but the router found no access point on the
# output of one in the first build, so it is left out.
set high_masters {INV* NAND* NOR* AOI* OAI*}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_.*_g\d+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set high 0
  foreach pattern $high_masters {
    if {[string match $pattern $master]} {
      set high 1
    }
  }
  if {!$high} {
    continue
  }
  if {[[output_of $inst] getNet] ne "NULL"} {
    continue
  }
  set tied 1
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_spare_tie_net $net]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend free $inst
  }
}

# nearest pairs first
set pairs {}
foreach gate $gates {
  lassign [$gate getLocation] gx gy
  foreach spare $free {
    lassign [$spare getLocation] sx sy
    lappend pairs [list [expr {abs($sx - $gx) + abs($sy - $gy)}] $gate $spare]
  }
}
set chosen [dict create]
set taken  [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance gate spare
  if {[dict exists $chosen $gate] || [dict exists $taken $spare]} {
    continue
  }
  dict set chosen $gate $spare
  dict set taken $spare 1
}
if {[dict size $chosen] != [llength $gates]} {
  error "drop: free inverting spares for [dict size $chosen] of [llength $gates] gates"
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Each gate's enable leaves the SRAM's CE net for a net of its own from
# the spare. Both nets lose their wiring and are routed again.
set touched {}
set index 0
hold_spares 0
set file [open [file join $pnr_dir drop_spares.txt] w]
puts $file "# gate spare master distance_um enable_net_before"
foreach gate $gates {
  set spare  [dict get $chosen $gate]
  set enable [$gate findITerm ENA]
  set before [$enable getNet]
  if {$before ne "NULL"} {
    lappend touched $before
    $enable disconnect
  }
  set net [odb::dbNet_create $block drop_high_$index]
  [output_of $spare] connect $net
  $enable connect $net
  lappend touched $net
  lassign [$gate getLocation] gx gy
  lassign [$spare getLocation] sx sy
  puts $file [format "%s %s %s %.3f %s" [plain_name $gate] [$spare getName] [[$spare getMaster] getName] \
    [microns [expr {abs($sx - $gx) + abs($sy - $gy)}]] \
    [expr {$before eq "NULL" ? "-" : [plain_name $before]}]]
  incr index
}
close $file
hold_spares 1

set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "drop: [llength $gates] SRAM clock gates held open by spares, [llength $touched] nets to route"

set file [open [file join $pnr_dir drop_nets.txt] w]
foreach net [lsort [lmap net $touched {$net getName}]] {
  puts $file $net
}
close $file

write_def [file join $pnr_dir drop_edit.def]

# ----------------------------------------------------------------------
# eco.tcl   Late change on spare cells, netlist edits
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set change $::env(ECO_CHANGE)

read_timing_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------

# The edits name the mapped cone's cells, its new nets, the existing nets
# it reads and the sinks that move onto its outputs. Nothing is created
# here: each cone cell is given a free spare of its master.
set cone_cells   {}
set cone_masters [dict create]
set cone_pins    [dict create]
set cone_nets    {}
set rewires      {}

proc eco_instance {name master} {
  lappend ::cone_cells $name
  dict set ::cone_masters $name $master
}

proc eco_net {name} {
  lappend ::cone_nets $name
}

proc eco_connect {inst pin net} {
  dict set ::cone_pins $inst $pin $net
}

proc eco_rewire {inst pin net} {
  lappend ::rewires [list $inst $pin $net]
}

source $::env(ECO_EDITS)
puts "eco: $eco_cells cells of the $change cone"

# ----------------------------------------------------------------------
# Wanted places
# ----------------------------------------------------------------------

# Each cone cell wants the centre of the placed cells that it connects
# to: the drivers of the existing nets it reads, the sinks it takes over,
# and the other cone cells, repeated until the centres settle.
proc existing_points {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name in the start layout"
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "eco: net $net_name has no driver"
  }
  return [list [[$driver getInst] getLocation]]
}

set fixed_points [dict create]
foreach cell $cone_cells {
  set points {}
  dict for {pin net} [dict get $cone_pins $cell] {
    if {$net ni $cone_nets} {
      lappend points {*}[existing_points $net]
    }
  }
  dict set fixed_points $cell $points
}
set net_driver [dict create]
foreach cell $cone_cells {
  set master [[ord::get_db] findMaster [dict get $cone_masters $cell]]
  dict for {pin net} [dict get $cone_pins $cell] {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set net_driver $net $cell
    }
  }
}
foreach rewire $rewires {
  lassign $rewire inst pin net
  set sink [$block findInst $inst]
  if {$sink eq "NULL" || ![dict exists $net_driver $net]} {
    error "eco: sink $inst or the cone's output $net is missing"
  }
  dict lappend fixed_points [dict get $net_driver $net] [$sink getLocation]
}

# cone cells on each new net
set net_cells [dict create]
foreach cell $cone_cells {
  dict for {pin net} [dict get $cone_pins $cell] {
    if {$net in $cone_nets} {
      dict lappend net_cells $net $cell
    }
  }
}

proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc wanted_places {places} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set next [dict create]
    foreach cell $::cone_cells {
      set points [dict get $::fixed_points $cell]
      dict for {pin net} [dict get $::cone_pins $cell] {
        if {[dict exists $::net_cells $net]} {
          foreach other [dict get $::net_cells $net] {
            if {$other ne $cell && [dict exists $places $other]} {
              lappend points [dict get $places $other]
            }
          }
        }
      }
      if {[llength $points] > 0} {
        dict set next $cell [centre $points]
      }
    }
    set places $next
  }
  return $places
}

# ----------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------

# Free spare gates by master: those whose output is still open
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_.*_g\d+$} [$inst getName]]} {
    continue
  }
  if {[[output_of $inst] getNet] eq "NULL" && [$inst getName] ni $eco_barred_spares} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Every pair of a cone cell and a free spare of its master, nearest
# first, takes the spare if both are still unpaired. A second round starts
# from the places that the first one chose.
proc choose_spares {places} {
  set pairs {}
  foreach cell $::cone_cells {
    set master [dict get $::cone_masters $cell]
    if {![dict exists $::free $master]} {
      error "eco: no free spare of $master for $cell"
    }
    lassign [dict get $places $cell] x y
    set pattern spare_*
    if {[dict exists $::eco_cell_groups $cell]} {
      set pattern "spare_[dict get $::eco_cell_groups $cell]_g*"
    }
    foreach spare [dict get $::free $master] {
      if {![string match $pattern [$spare getName]]} {
        continue
      }
      lassign [$spare getLocation] sx sy
      lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $cell $spare]
    }
  }
  set chosen [dict create]
  set taken  [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance cell spare
    if {[dict exists $chosen $cell] || [dict exists $taken $spare]} {
      continue
    }
    dict set chosen $cell $spare
    dict set taken $spare 1
  }
  foreach cell $::cone_cells {
    if {![dict exists $chosen $cell]} {
      error "eco: too few spares of [dict get $::cone_masters $cell] for the cone"
    }
  }
  return $chosen
}

set places [wanted_places [dict create]]
set chosen [choose_spares $places]
for {set round 0} {$round < 2} {incr round} {
  set actual [dict create]
  dict for {cell spare} $chosen {
    dict set actual $cell [$spare getLocation]
  }
  set places [wanted_places $actual]
  set chosen [choose_spares $places]
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# A chosen spare leaves its tie net, and its pins take the cone's nets.
# The sinks of the cone's outputs leave their old nets.
set touched [dict create]
hold_spares 0
foreach net_name $cone_nets {
  dict set touched [odb::dbNet_create $block $net_name] 1
}
dict for {cell spare} $chosen {
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched $net 1
      $iterm disconnect
    }
  }
  dict for {pin net_name} [dict get $cone_pins $cell] {
    set net [$block findNet $net_name]
    [$spare findITerm $pin] connect $net
    dict set touched $net 1
  }
}
foreach rewire $rewires {
  lassign $rewire inst pin net_name
  set iterm [[$block findInst $inst] findITerm $pin]
  dict set touched [$iterm getNet] 1
  $iterm disconnect
  set net [$block findNet $net_name]
  $iterm connect $net
  dict set touched $net 1
}
hold_spares 1

set touched_nets [dict keys $touched]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $chosen] spares taken, [llength $touched_nets] nets to route"

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

set file [open [file join $pnr_dir eco_spares.txt] w]
puts $file "# cone_cell spare master x_um y_um wanted_x_um wanted_y_um"
dict for {cell spare} $chosen {
  lassign [$spare getLocation] x y
  lassign [dict get $places $cell] wx wy
  puts $file [format "%s %s %s %.3f %.3f %.3f %.3f" $cell [$spare getName] \
    [[$spare getMaster] getName] [microns $x] [microns $y] [microns $wx] [microns $wy]]
}
close $file

set file [open [file join $pnr_dir eco_nets.txt] w]
foreach net [lsort [lmap net $touched_nets {$net getName}]] {
  puts $file $net
}
close $file

write_db  [file join $pnr_dir eco_edit.odb]
write_def [file join $pnr_dir eco_edit.def]

# ----------------------------------------------------------------------
# eco_route.tcl   Route of a late change's nets alone
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The router moves neighbouring wires and clock trunks on a routed
# database, even fixed ones. This session starts from the edited DEF,
# makes every net that the change leaves alone special, with its wiring
# as special wires, and routes the change's nets around them. Only those
# nets' wiring is taken back into the layout.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# The change itself is step eco, and each repair pass a step of its own.
set step eco
if {[info exists ::env(ECO_ROUTE_STEP)]} {
  set step $::env(ECO_ROUTE_STEP)
}
read_def [file join $pnr_dir ${step}_edit.def]
set block [ord::get_db_block]

set touched [dict create]
set file [open [file join $pnr_dir ${step}_nets.txt]]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the edited layout"
  }
  dict set touched $net 1
}
close $file

# Held nets that an earlier session of this step left a violation
# against are routed again with the change's nets.
set neighbour_file [file join $pnr_dir ${step}_neighbours.txt]
set neighbours {}
if {[file exists $neighbour_file]} {
  set file [open $neighbour_file]
  set neighbours [split [string trim [read $file]] "\n"]
  close $file
  foreach name $neighbours {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the edited layout"
    }
    dict set touched $net 1
  }
}

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $touched $net] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $boxes special shapes, [dict size $touched] nets to route"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set_routing_layers -signal [join $eco_route_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-[lindex $eco_route_layers end] 0.25
global_route -congestion_report_file [file join $report_dir ${step}_congestion.rpt]

# Violations of the routed nets in the router's report: those between
# routed nets alone, and the held nets that the others touch.
proc routed_violations {report routed} {
  set block [ord::get_db_block]
  set own {}
  set held {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
    set others {}
    set routed_here 0
    foreach name $nets {
      if {[dict exists $routed $name]} {
        incr routed_here
      } else {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend others $name
        }
      }
    }
    if {$routed_here == 0} {
      continue
    }
    if {[llength $others] == 0 && ![string match *obstruction* $line]} {
      lappend own $nets
    }
    lappend held {*}$others
  }
  close $file
  return [list $own [lsort -unique $held]]
}

set names [lsort [lmap net [dict keys $touched] {$net getName}]]
set routed [dict create]
foreach name $names {
  dict set routed $name 1
}

# A call that leaves violations between the routed nets alone is followed
# by another, with those nets' wires taken up, since one that goes on from
# the same wires left them as they were.
set report [file join $report_dir ${step}_route_drc.rpt]
for {set call 1} {$call <= 3} {incr call} {
  if {$call > 1} {
    foreach name [lsort -unique [concat {*}$own]] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  detailed_route \
    -output_drc $report \
    -bottom_routing_layer [lindex $eco_route_layers 0] \
    -top_routing_layer [lindex $eco_route_layers end] \
    -verbose 1
  lassign [routed_violations $report $routed] own found
  puts "eco: route call $call leaves [llength $own] violations between routed nets and [llength $found] held nets beside violations"
  if {[llength $own] == 0 || [llength $found] > 0} {
    break
  }
}

write_def [file join $pnr_dir ${step}_route.def]

set file [open [file join $pnr_dir ${step}_routed_nets.txt] w]
puts $file [join $names "\n"]
close $file

# ----------------------------------------------------------------------
# Violations against held wires
# ----------------------------------------------------------------------

# The router cannot move a held wire, so a violation between a routed net
# and a held one stays. Such held nets are routed again in a new session
# (at most once), and the stage fails if a violation of either kind is
# left.
if {[llength $found] > 0} {
  if {[llength $neighbours] > 0} {
    error "eco: violations against held nets are left after routing them again: [join $found {, }]"
  }
  set file [open $neighbour_file w]
  puts $file [join $found "\n"]
  close $file
  puts "eco: route again with [llength $found] held nets beside violations: [join $found {, }]"
} elseif {[llength $own] > 0} {
  error "eco: [llength $own] violations between routed nets are left after 3 calls"
}

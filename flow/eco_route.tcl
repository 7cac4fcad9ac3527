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

detailed_route \
  -output_drc [file join $report_dir ${step}_route_drc.rpt] \
  -bottom_routing_layer [lindex $eco_route_layers 0] \
  -top_routing_layer [lindex $eco_route_layers end] \
  -verbose 1

write_def [file join $pnr_dir ${step}_route.def]

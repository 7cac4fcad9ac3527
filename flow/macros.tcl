# ----------------------------------------------------------------------
# macros.tcl   Bank pairs along the edges, tables beside their lanes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap

set block [ord::get_db_block]
lassign [outline] width height notch_x notch_y

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

set core      [$block getCoreArea]
set core_x    [$core xMin]
set core_y    [$core yMin]
set site      [[lindex [$block getRows] 0] getSite]
set site_x    [$site getWidth]
set site_y    [$site getHeight]
set track_y   [dbu 0.048]

# x on the site grid, rounded up
proc snap_x {x} {
  set steps [expr {int(ceil(double([dbu $x] - $::core_x) / $::site_x))}]
  return [expr {$::core_x + $steps * $::site_x}]
}

# y on a row edge with the SRAM pins on M4 tracks, rounded down
proc snap_y {y} {
  set units [expr {$::core_y + int(floor(double([dbu $y] - $::core_y) / $::site_y)) * $::site_y}]
  while {$units % $::track_y != 0} {
    set units [expr {$units - $::site_y}]
  }
  return $units
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------

array set banks  {}
array set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [plain_name $inst]
  if {$master eq $macro_bank_master} {
    if {![regexp $macro_pair_pattern $name -> pair bank]} {
      error "bank $name names no pair"
    }
    set banks($pair,$bank) $inst
  } elseif {$master eq $macro_table_master} {
    if {![regexp $macro_lane_pattern $name -> lane]} {
      error "table $name names no lane"
    }
    set tables($lane) $inst
  }
}
set lanes [array size tables]
puts "macros: [array size banks] banks, $lanes tables"

set bank_width  [[$banks(0,0) getMaster] getWidth]
set bank_height [[$banks(0,0) getMaster] getHeight]
set channel     [dbu $macro_pair_channel]
set back_gap    [dbu $macro_back_gap]

# ----------------------------------------------------------------------
# Bank pairs
# ----------------------------------------------------------------------

# A pair is its bank 0 mirrored (pins east) and its bank 1 upright (pins
# west), so both face the channel. The next pair's mirrored bank backs
# onto this pair's upright one, a spacing gap apart. A row is centred in
# its span, and a row wider than its span keeps the span's east end and
# reaches further west.
set core_top [expr {[$core yMax] - $bank_height}]
foreach bank_row $macro_bank_rows {
  lassign $bank_row edge span pairs
  set row_width [expr {[llength $pairs] * (2 * $bank_width + $channel) + ([llength $pairs] - 1) * $back_gap}]
  set span_x0   [expr {[lindex $span 0] * $width}]
  set span_x1   [expr {[lindex $span 1] * $width}]
  set x [expr {min(($span_x0 + $span_x1 - [microns $row_width]) / 2.0,
                  $span_x1 - [microns $row_width])}]
  if {$edge eq "north"} {
    set y [snap_y [microns $core_top]]
  } else {
    set y $core_y
  }
  foreach pair $pairs {
    set x0 [snap_x $x]
    set x1 [snap_x [microns [expr {$x0 + $bank_width + $channel}]]]
    place $banks($pair,0) $x0 $y MY
    place $banks($pair,1) $x1 $y R0
    set x [microns [expr {$x1 + $bank_width + $back_gap}]]
  }
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

# Lane j takes the j-th of equal columns of the lane box, its table
# mirrored at the column's west edge with the pins towards the lane.
lassign $macro_lane_box box_x0 box_x1 box_y0 box_y1
set column [expr {($box_x1 - $box_x0) * $width / $lanes}]
set table_height [microns [[$tables(0) getMaster] getHeight]]
set table_y [snap_y [expr {($box_y0 + $box_y1) / 2.0 * $height - $table_height / 2.0}]]
set table_width [microns [[$tables(0) getMaster] getWidth]]
set gap [expr {$column - $table_width - 2 * $macro_halo}]
if {$gap < 14.0} {
  error [format "rows between tables are %.1f um wide, under the 14 um that gets taps" $gap]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [snap_x [expr {$box_x0 * $width + $lane * $column}]]
  place $tables($lane) $x $table_y MY
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Each lane stays in its column east of its table, so that its one-cycle
# accumulator loops stay short, and each pair's registers stay in its
# channel beside the SRAM pins. The placer keeps all other cells out of a
# region, so a unit's logic must join it too, found by connectivity since
# synthesis leaves it without unit names.
proc unit_region {name x0 y0 x1 y1} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

set halo [dbu $macro_halo]

# The lane regions end a halo clear of the bank rows, so that no lane
# region overlaps a pair's channel.
set lane_y0 [dbu [expr {$box_y0 * $height}]]
set lane_y1 [dbu [expr {$box_y1 * $height}]]
foreach key [array names banks] {
  set box [$banks($key) getBBox]
  if {[$box yMax] < [dbu [expr {$height / 2.0}]]} {
    set lane_y0 [expr {max($lane_y0, [$box yMax] + $halo)}]
  } else {
    set lane_y1 [expr {min($lane_y1, [$box yMin] - $halo)}]
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set table [$tables($lane) getBBox]
  if {$lane + 1 < $lanes} {
    set x1 [expr {[[$tables([expr {$lane + 1}]) getBBox] xMin] - $halo}]
  } else {
    set x1 [dbu [expr {$box_x1 * $width}]]
  }
  set groups(lane_$lane) [unit_region lane_$lane [expr {[$table xMax] + $halo}] $lane_y0 $x1 $lane_y1]
}
foreach key [array names banks *,0] {
  set pair [lindex [split $key ,] 0]
  set west [$banks($pair,0) getBBox]
  set east [$banks($pair,1) getBBox]
  set groups(pair_$pair) [unit_region pair_$pair [expr {[$west xMax] + $halo}] [$west yMin] \
    [expr {[$east xMin] - $halo}] [$west yMax]]
}

# Registers go by name. Logic joins a unit when it lies in the input cone
# of that unit's registers alone, and logic that feeds several is shared.
array set owner {}
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set unit [unit_region_name [plain_name $inst]]
  if {$unit ne ""} {
    $groups($unit) addInst $inst
    lappend frontier [list $inst $unit]
  }
}
set registers [llength $frontier]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry inst unit
    foreach iterm [signal_inputs $inst] {
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set key [$source getId]
      if {![info exists owner($key)]} {
        set owner($key) [list $unit $source]
        lappend next [list $source $unit]
      } elseif {[lindex $owner($key) 0] ni [list $unit shared]} {
        set owner($key) [list shared $source]
        lappend next [list $source shared]
      }
    }
  }
  set frontier $next
}
set members $registers
foreach key [array names owner] {
  lassign $owner($key) unit inst
  if {$unit ne "shared"} {
    $groups($unit) addInst $inst
    incr members
  }
}
puts "regions: [array size groups] units, $registers registers and [expr {$members - $registers}] logic cells held"

check_macros

save_stage 3_macros

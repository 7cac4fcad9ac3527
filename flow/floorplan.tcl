# ----------------------------------------------------------------------
# floorplan.tcl   L-shaped die, rows and tracks
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The bounding box is W = H / a wide (a = 0.5), and the notch takes nw W
# by nh H (0.45 and 0.5), so the L covers (1 - nw nh) H^2 / a = 1.55 H^2.
# Its core is set in by the margin m on every edge, the notch's included:
#
#   core(H) = (W - 2m)(H - 2m) - nw nh W H
#           = 1.55 H^2 - 6 m H + 4 m^2
#
# The netlist's cells and macros fill 46% of it, so H is the larger root
# of core(H) = (cells + macros) / 0.46. The six-lane netlist (13,343 um2
# of macros) gives H = 174.0 um, taken as 174.42 um on the row grid.
#
# A fixed height (floorplan_height) takes the place of both, as long as the
# bank rows fit.
#
# The bank rows set a floor. A pair is two banks and its channel, 49.6 um,
# and a row of three pairs must fit between the core's west edge and
# 0.5 W, which needs H of 152.2 um or more.
proc outline_height {cell_area macro_area pair_width} {
  set a      $::floorplan_aspect
  set margin $::floorplan_margin
  set notch  [expr {$::floorplan_notch_width * $::floorplan_notch_height}]

  set c2 [expr {(1.0 - $notch) / $a}]
  set c1 [expr {-2.0 * $margin * (1.0 + 1.0 / $a)}]
  set c0 [expr {4.0 * $margin * $margin - ($cell_area + $macro_area) / $::floorplan_utilization}]
  set by_area [expr {(-$c1 + sqrt($c1 * $c1 - 4.0 * $c2 * $c0)) / (2.0 * $c2)}]

  set by_macros 0.0
  foreach bank_row $::macro_bank_rows {
    lassign $bank_row edge span pairs
    set row_width [expr {[llength $pairs] * $pair_width + ([llength $pairs] - 1) * $::macro_back_gap}]
    set need [expr {$a * ($row_width + $margin + $::macro_halo) / [lindex $span 1]}]
    set by_macros [expr {max($by_macros, $need)}]
  }

  set step $::floorplan_height_step
  set height [expr {$step * ceil(max($by_area, $by_macros) / $step - 1e-9)}]
  if {$::floorplan_height ne ""} {
    if {$::floorplan_height < $by_macros} {
      error [format "floorplan: the fixed H of %.2f um is below the %.2f um that the bank rows need" \
        $::floorplan_height $by_macros]
    }
    set height $::floorplan_height
  }
  puts [format "outline: H %.2f um by area, %.2f um by the bank rows, %.2f um taken" \
    $by_area $by_macros $height]
  return $height
}

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $macro_bank_master} {
      set bank_width [microns [$master getWidth]]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area]

set pair_width [expr {2 * $bank_width + $macro_pair_channel}]
set height     [outline_height $cell_area $macro_area $pair_width]
set width      [expr {$height / $floorplan_aspect}]
set notch_x    [expr {$width  * (1.0 - $floorplan_notch_width)}]
set notch_y    [expr {$height * (1.0 - $floorplan_notch_height)}]
set m          $floorplan_margin

# corners counterclockwise from the origin, the notch at the north-east
set die_area [list \
  0        0 \
  $width   0 \
  $width   $notch_y \
  $notch_x $notch_y \
  $notch_x $height \
  0        $height]
set core_area [list \
  $m                        $m \
  [expr {$width - $m}]      $m \
  [expr {$width - $m}]      [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}]    [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}]    [expr {$height - $m}] \
  $m                        [expr {$height - $m}]]

initialize_floorplan -site $flow_site -die_area $die_area -core_area $core_area

source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set core_area_um2 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set core_area_um2 [expr {$core_area_um2 + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area_um2}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, core %.1f um2, utilization %.1f%%" \
  $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] \
  $core_area_um2 [expr {100.0 * $utilization}]]

save_stage 1_floorplan

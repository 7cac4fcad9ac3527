# ----------------------------------------------------------------------
# spares.tcl   Spare cell clusters and banks
# ----------------------------------------------------------------------

# Names: spare_CLUSTER_tie drives the tie net spare_CLUSTER_low, and the
# cluster's gates and flops are spare_CLUSTER_gNN and spare_CLUSTER_fN.
# Clusters are named cCC_RR by grid column and row, banks by their unit.

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

# Point on a row nearest to x y, or an empty list if none is within limit
proc nearest_row_point {x y limit} {
  set best {}
  set best_distance $limit
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {max([$box xMin], min([$box xMax] - 1, $x))}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Cluster name, x and y on the grid over the rows of the L
proc spare_clusters {} {
  set core  [[ord::get_db_block] getCoreArea]
  set pitch [dbu $::spare_pitch]
  set clusters {}
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows    [expr {int(ceil(double([$core dy]) / $pitch))}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set point [nearest_row_point [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] \
        [expr {$pitch * 0.8}]]
      if {$point ne ""} {
        lappend clusters [list [format c%02d_%02d $column $row] {*}$point]
      }
    }
  }
  return $clusters
}

# Centre of the registers that a bank serves
proc bank_point {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches $patterns"
  }
  set count [llength $xs]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double($count))}] $count]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

proc spare_instance {name master x y} {
  set block [ord::get_db_block]
  set object [[ord::get_db] findMaster $master]
  if {$object eq "NULL"} {
    error "spares: no master $master"
  }
  set inst [odb::dbInst_create $block $object $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The tie cell and its net, which every spare input of the group takes
proc spare_tie {group x y} {
  set inst [spare_instance spare_${group}_tie $::spare_tie_master $x $y]
  set net [odb::dbNet_create [ord::get_db_block] spare_${group}_low]
  [output_of $inst] connect $net
  return $net
}

proc spare_tie_net {group} {
  set net [[ord::get_db_block] findNet spare_${group}_low]
  if {$net eq "NULL"} {
    error "spares: $group has no tie net"
  }
  return $net
}

# Scan flops on the ungated clock with D tied, stitched like any other
proc spare_flops {group x y} {
  set block  [ord::get_db_block]
  set clock  [[$block findBTerm $::scan_core_clock] getNet]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set tie    [spare_tie_net $group]
  for {set index 0} {$index < $::spare_cluster_flops} {incr index} {
    set inst [spare_instance spare_${group}_f$index $::spare_flop_master $x $y]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $tie
    [$inst findITerm SE] connect $enable
  }
}

# Gates of a mix, every input on the tie net and the output open
proc spare_gates {group mix x y} {
  set tie   [spare_tie_net $group]
  set index 0
  foreach {master count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [spare_instance [format spare_%s_g%02d $group $index] $master $x $y]
      foreach iterm [signal_inputs $inst] {
        $iterm connect $tie
      }
      incr index
    }
  }
  return $index
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_spare_tie_net {net} {
  return [regexp {^spare_.*_low$} [$net getName]]
}

# Spare gates, tie cells and tie nets are held from the repairs, or a
# repair splits a tie net with tie cells of its own. Nets must be freed
# while cells join them. Flops are held only once the clock tree stands.
proc hold_spares {flag} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$block getNets] {
    if {[is_spare_tie_net $net]} {
      $net setDoNotTouch $flag
    }
  }
}

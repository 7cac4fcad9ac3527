# ----------------------------------------------------------------------
# scan_reorder.tcl   Scan chains ordered again by clock leaf
# ----------------------------------------------------------------------

# Sourced by the tree stage once the leaves are built, before the repair
# and before the spare flops are held.

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

# Each chain's first SI net, which the scan_in port's buffer drives, and the
# pin that takes its last QN towards scan_out
proc chain_ends_of {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [scan_loads $net 0]
  if {[llength $loads] != 1} {
    error "scan reorder: chain $chain starts on [llength $loads] pins"
  }
  set head [[lindex $loads 0 0] getNet]
  set flop [[lindex $loads 0 0] getInst]
  set flops {}
  while 1 {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      error "scan reorder: chain $chain splits after [plain_name $flop]"
    }
    set term [lindex $loads 0 0]
    if {[string match *dbBTerm* $term]} {
      break
    }
    set flop [$term getInst]
  }

  # the input of the cell nearest the last QN that serves the port alone
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan reorder: scan_out\[$chain\] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "scan reorder: scan_out\[$chain\] is driven through $master"
    }
    # a cell that also drives logic stays on the old last flop
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set tail [lindex [signal_inputs $cell] 0]
    set net [$tail getNet]
  }
  if {$tail eq ""} {
    error "scan reorder: scan_out\[$chain\] has no port buffer"
  }
  return [list $head $tail $flops]
}

set chain_count [expr {$scan_core_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ends($chain) [chain_ends_of $chain]
}

# Buffers that repair put between a QN and the next SI serve the old order
# alone, and go once nothing reads them.
set scan_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]] || [string match spare_* [$source getName]]
        || [string match output* [$source getName]] || [string match input* [$source getName]]} {
      break
    }
    lappend scan_buffers $source
    set net [[lindex [signal_inputs $source] 0] getNet]
  }
}

# ----------------------------------------------------------------------
# Bands and leaves
# ----------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [centre [$term getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A band's leaves run up its west half and down its east half by their
# flops' centre, and each leaf's flops follow one another, each the
# nearest to the last.
proc leaf_order {band start} {
  array set members {}
  foreach entry $band {
    lassign $entry x y inst leaf
    lappend members($leaf) $entry
  }
  set leaves {}
  foreach leaf [array names members] {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members($leaf) {
      set sum_x [expr {$sum_x + [lindex $entry 0]}]
      set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set count [llength $members($leaf)]
    lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }
  set leaves [lsort -real -index 0 $leaves]
  set half   [expr {[llength $leaves] / 2}]
  set west   [lsort -real -index 1 [lrange $leaves 0 [expr {$half - 1}]]]
  set east   [lsort -real -decreasing -index 1 [lrange $leaves $half end]]

  set order {}
  set point $start
  foreach leaf [concat $west $east] {
    set left $members([lindex $leaf 2])
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach entry $left {
        set gap [distance $point $entry]
        if {$gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $entry 2]
      set point [lrange $entry 0 1]
    }
  }
  return $order
}

set entries(core) {}
set entries(ring) {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  set domain [expr {$root eq $scan_ring_clock ? "ring" : "core"}]
  if {[first_stage $inst $root]} {
    lappend first_stages $inst
  }
  lassign [centre $inst] x y
  lappend entries($domain) [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
}

set core_entries [lsort -real -index 0 $entries(core)]
set count [llength $core_entries]
set base  [expr {$count / $scan_core_chains}]
set extra [expr {$count % $scan_core_chains}]
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set bands($chain) [lrange $core_entries $start [expr {$start + $length - 1}]]
  incr start $length
}
set bands($scan_ring_chain) $entries(ring)

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set hops_before 0
set hops_after  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $ends($chain) head tail old
  set order [leaf_order $bands($chain) [pin_point [$block findBTerm "scan_in\[$chain\]"]]]
  set order [safe_end $order]
  for {set start 0} {[lindex $order $start] in $late_registers} {incr start} {}
  if {$start > 0} {
    set order [concat [list [lindex $order $start]] [lreplace $order $start $start]]
  }

  set previous ""
  foreach inst $old {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }

  set net $head
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [scan_net_of [$inst findITerm QN]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
  }
  $tail connect $net
}
puts "scan reorder: $hops_before hops between clock leaves as stitched, $hops_after now"

# ----------------------------------------------------------------------
# Dead scan nets
# ----------------------------------------------------------------------

proc unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $scan_buffers {
    set output [[output_of $inst] getNet]
    if {[unread $output]} {
      odb::dbNet_destroy $output
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set scan_buffers $kept
}
set dead 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm QN] getNet]
    if {[unread $net]} {
      odb::dbNet_destroy $net
      incr dead
    }
  }
}
puts "scan reorder: $removed buffers of the old order removed, $dead unread QN nets removed"

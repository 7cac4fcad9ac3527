# ----------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 7_place_initial

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------

set flops(core) {}
set flops(ring) {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq $scan_core_clock} {
    set domain core
  } elseif {$root eq $scan_ring_clock} {
    set domain ring
  } else {
    error "scan flop [plain_name $inst] has no known clock ($root)"
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops($domain) [list $x $y $inst]
  if {[first_stage $inst $root]} {
    lappend first_stages $inst
  }
}
puts "scan: [llength $flops(core)] flops on $scan_core_clock, [llength $flops(ring)] on\
  $scan_ring_clock, [llength $first_stages] synchronizer first stages"

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# A chain takes a band of the die with its share of the flops. It runs up
# the west half of the band and down the east half, so that it starts and
# ends near the south edge, where its scan pins are.
proc band_order {entries} {
  set entries [lsort -real -index 0 $entries]
  set half    [expr {[llength $entries] / 2}]
  set west    [lsort -real -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set east    [lsort -real -decreasing -index 1 [lrange $entries $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 2}]
}

set core_flops [lsort -real -index 0 $flops(core)]
set count [llength $core_flops]
set base  [expr {$count / $scan_core_chains}]
set extra [expr {$count % $scan_core_chains}]
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $core_flops $start [expr {$start + $length - 1}]]
  set chains($chain) [safe_end [band_order $band]]
  incr start $length
}
set chains($scan_ring_chain) [safe_end [band_order $flops(ring)]]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. Once a port leaves that net, the net
# and the tie or buffers behind it are removed if nothing else reads them.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "" && [regexp {^(TIE|BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set inputs [lmap iterm [signal_inputs $inst] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_dead $input
      }
    }
  }
}

foreach chain [lsort -integer [array names chains]] {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $chains($chain) {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN]]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    remove_dead $old
  }
}

# ----------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------

# Each chain's pins move to the south edge below its first and last flop,
# clear of the pins already there.
lassign [outline] width height
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == 0} {
      lappend taken [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}

proc free_track {target} {
  set gap [expr {4 * $::pin_track}]
  set x [on_track [expr {max($gap, min($::width - $gap, $target))}]]
  for {set step 0} {1} {incr step} {
    set try [expr {$x + ($step % 2 == 0 ? 1 : -1) * (($step + 1) / 2) * $::pin_track}]
    set clear 1
    foreach other $::taken {
      if {abs($other - $try) < $gap} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend ::taken $try
      return $try
    }
  }
}

foreach chain [lsort -integer [array names chains]] {
  foreach {port inst} [list scan_in\[$chain\] [lindex $chains($chain) 0] \
                            scan_out\[$chain\] [lindex $chains($chain) end]] {
    set box [$inst getBBox]
    set x [free_track [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length]
  }
}

trace_chains [file join $pnr_dir scan_chains.txt]

save_stage 8_scan_stitch

# ----------------------------------------------------------------------
# slvt_share.tcl   SLVT and LVT shares of a flat netlist
# ----------------------------------------------------------------------

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh slvt_share.tcl NETLIST LIMIT_PERCENT"
  exit 2
}
lassign $argv netlist limit

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

# Taps, fill and decaps carry no logic and are left out. Their number
# follows the die's area rather than the design, and fill comes in both
# flavours.
set physical_patterns {TAPCELL* FILLER* DECAP*}

array set flavour_count {SL 0 L 0 R 0}
set modules  0
set macros   0
set physical 0

set file [open $netlist r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
    continue
  }
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr macros
    continue
  }
  set is_physical 0
  foreach pattern $physical_patterns {
    if {[string match $pattern $master]} {
      set is_physical 1
    }
  }
  if {$is_physical} {
    incr physical
  } else {
    incr flavour_count($flavour)
  }
}
close $file

# A submodule instance would pass for a macro here.
if {$modules != 1} {
  puts "slvt share: FAIL, $netlist holds $modules modules, not one flat module"
  exit 1
}

set cells [expr {$flavour_count(SL) + $flavour_count(L) + $flavour_count(R)}]
if {$cells == 0} {
  puts "slvt share: FAIL, no standard cells found in $netlist"
  exit 1
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc share {count total} {
  return [expr {100.0 * $count / $total}]
}

set slvt_share [share $flavour_count(SL) $cells]

puts "netlist  $netlist"
puts ""
puts [format "%-28s %8s %8s" "" "cells" "share %"]
puts [format "%-28s %8d %8.1f" "SLVT (_SL)" $flavour_count(SL) $slvt_share]
puts [format "%-28s %8d %8.1f" "LVT (_L)"   $flavour_count(L)  [share $flavour_count(L) $cells]]
puts [format "%-28s %8d %8.1f" "RVT (_R)"   $flavour_count(R)  [share $flavour_count(R) $cells]]
puts [format "%-28s %8d" "standard cells" $cells]
puts [format "%-28s %8d" "macros, not counted" $macros]
puts [format "%-28s %8d" "taps and fill, not counted" $physical]
puts ""

if {$slvt_share > $limit} {
  puts [format "slvt share: FAIL, %.1f%% of %d cells, above %s%%" $slvt_share $cells $limit]
  exit 1
}
puts [format "slvt share: PASS, %.1f%% of %d cells, limit %s%%" $slvt_share $cells $limit]

# ----------------------------------------------------------------------
# check_abstract.tcl   Hand-off LEF against the die's L outline
# ----------------------------------------------------------------------

set failures 0

proc result {name faults {note ""}} {
  if {[llength $faults] == 0} {
    puts [format "PASS  %-12s %s" $name $note]
  } else {
    puts [format "FAIL  %-12s %s" $name [lindex $faults 0]]
    foreach fault [lrange $faults 1 9] {
      puts [format "      %-12s %s" "" $fault]
    }
    if {[llength $faults] > 10} {
      puts [format "      %-12s and %d more" "" [expr {[llength $faults] - 10}]]
    }
    incr ::failures
  }
}

# ----------------------------------------------------------------------
# Outline from the DEF
# ----------------------------------------------------------------------

# Only the head of the DEF is read, up to its DIEAREA.
set file [open $::env(LAYOUT_DEF)]
set def_units 0
set outline {}
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[string match "DIEAREA *" $line]} {
    foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
      lappend outline [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]
    }
    break
  }
}
close $file
if {$def_units == 0 || [llength $outline] != 12} {
  puts "FAIL  outline      $::env(LAYOUT_DEF) gives no six-point DIEAREA"
  exit 1
}

set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $box x_min y_min x_max y_max
foreach {x y} $outline {
  if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
    set inner [list $x $y]
  }
}
foreach {x y} [list $x_min $y_min $x_max $y_min $x_max $y_max $x_min $y_max] {
  if {[lsearch -exact [lmap {a b} $outline {list $a $b}] [list $x $y]] < 0} {
    set missing [list $x $y]
  }
}
set notch [list \
  [expr {min([lindex $inner 0], [lindex $missing 0])}] \
  [expr {min([lindex $inner 1], [lindex $missing 1])}] \
  [expr {max([lindex $inner 0], [lindex $missing 0])}] \
  [expr {max([lindex $inner 1], [lindex $missing 1])}]]
set l_area [expr {($x_max - $x_min) * ($y_max - $y_min) \
  - ([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1])}]
puts [format "outline: bounding box %.3f by %.3f um, notch %.3f %.3f to %.3f %.3f um" \
  [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] {*}$notch]

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# The overlap layer is added to the kit's technology, which no kit file
# declares.
read_lef $::env(TECH_LEF)
read_lef -tech $::env(OVERLAP_LEF)
read_lef $::env(ABSTRACT_LEF)

set tech  [[ord::get_db] getTech]
set scale [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
  puts "FAIL  abstract     $::env(ABSTRACT_LEF) has no macro $::env(TOP)"
  exit 1
}

proc microns {shape} {
  return [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
    {expr {double($value) / $::scale}}]
}

# Shapes that touch the notch's edges are outside it.
proc in_notch {rect} {
  lassign $rect x0 y0 x1 y1
  lassign $::notch nx0 ny0 nx1 ny1
  set epsilon 1e-6
  return [expr {$x0 < $nx1 - $epsilon && $x1 > $nx0 + $epsilon && $y0 < $ny1 - $epsilon \
    && $y1 > $ny0 + $epsilon}]
}

set faults {}
set width  [expr {double([$master getWidth]) / $scale}]
set height [expr {double([$master getHeight]) / $scale}]
if {abs($width - ($x_max - $x_min)) > 1e-6 || abs($height - ($y_max - $y_min)) > 1e-6} {
  lappend faults [format "size %.3f by %.3f um, against the die's %.3f by %.3f" $width $height \
    [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}
result size $faults [format "%.3f by %.3f um" $width $height]

# ----------------------------------------------------------------------
# Obstructions in the notch
# ----------------------------------------------------------------------

set faults {}
set overlap_boxes {}
set obstruction_count 0
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  set rect  [microns $shape]
  if {[$layer getType] eq "OVERLAP"} {
    lappend overlap_boxes $rect
    continue
  }
  incr obstruction_count
  if {[in_notch $rect]} {
    lappend faults [format "%-6s %9.3f %9.3f %9.3f %9.3f" [$layer getName] {*}$rect]
  }
}
puts "obstructions in the notch: [llength $faults] of $obstruction_count"
result notch $faults "no obstruction on any layer"

set faults {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[in_notch [microns $shape]]} {
        lappend faults "pin [$mterm getName] lies in the notch"
      }
    }
  }
}
result pins $faults "[llength [$master getMTerms]] pins outside the notch"

# ----------------------------------------------------------------------
# L on the overlap layer
# ----------------------------------------------------------------------

# The overlap shapes must cover the L exactly: none in the notch or
# outside the box, none overlapping another, and their area the L's.
set faults {}
set covered 0.0
foreach rect $overlap_boxes {
  lassign $rect x0 y0 x1 y1
  if {[in_notch $rect] || $x0 < $x_min || $y0 < $y_min || $x1 > $x_max || $y1 > $y_max} {
    lappend faults [format "overlap shape %.3f %.3f %.3f %.3f leaves the L" {*}$rect]
  }
  set covered [expr {$covered + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach first $overlap_boxes {
  foreach second $overlap_boxes {
    if {$first ne $second && [lindex $first 0] < [lindex $second 2] && [lindex $second 0] < [lindex $first 2] \
        && [lindex $first 1] < [lindex $second 3] && [lindex $second 1] < [lindex $first 3]} {
      lappend faults "overlap shapes $first and $second overlap"
    }
  }
}
if {[llength $overlap_boxes] == 0} {
  lappend faults "no shape on an OVERLAP layer states the L"
} elseif {abs($covered - $l_area) > 1e-3} {
  lappend faults [format "overlap shapes cover %.3f um2 of the L's %.3f" $covered $l_area]
}
result overlap $faults [format "%d shapes cover the L's %.1f um2" [llength $overlap_boxes] $l_area]

if {$failures > 0} {
  puts "check_abstract: $failures checks failed"
  exit 1
}
puts "check_abstract: all checks passed"

# ----------------------------------------------------------------------
# views.tcl   Hand-off views of one revision at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set database $::env(VIEW_DATABASE)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK_DIR)
set stem     [file join $view_dir $::env(VIEW_NAME)]
file mkdir $view_dir $work_dir

# ----------------------------------------------------------------------
# Load one corner
# ----------------------------------------------------------------------

set corner $::env(VIEW_CORNER)

# A session with both corners gives the fast model the slow clock to
# output, which hides hold misses at the top, so each corner has its own.
switch $corner {
  slow    { set libraries $::env(CELL_LIBS) }
  fast    { set libraries $::env(FAST_CELL_LIBS) }
  default { error "unknown corner $corner" }
}
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $database

# The model would count the ports' driving cells into its arcs, the clock
# port's too, and the SoC adds its own drivers, so the constraints are read
# from a copy without set_driving_cell.
set sdc_dir [file join $work_dir constraints_$corner]
file mkdir $sdc_dir
foreach path [glob [file join [file dirname $::env(SDC_FILE)] *.sdc]] {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open [file join $sdc_dir [file tail $path]] w]
  puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text ""]
  close $file
}
set ::clock_tree_built 1
read_sdc [file join $sdc_dir [file tail $::env(SDC_FILE)]]
source $::env(WIRE_RC)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so the slow session extracts
# and the fast one reads its file.
set spef $stem.spef
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# The block has no shape in the notch, but the writer blocks it on every
# layer and extends merged shapes across it, which keeps the SoC out. Every
# obstruction is cut back to the L, and the L is stated on an OVERLAP
# layer, declared in a LEF of its own because the kit's technology LEF has
# none. The L goes last, so that a reader that does not know the layer
# still keeps every other obstruction.
proc outside_notch {box} {
  lassign $box x0 y0 x1 y1
  lassign $::notch nx0 ny0 nx1 ny1
  if {$x1 <= $nx0 || $x0 >= $nx1 || $y1 <= $ny0 || $y0 >= $ny1} {
    return [list $box]
  }
  set pieces {}
  if {$x0 < $nx0} {
    lappend pieces [list $x0 $y0 $nx0 $y1]
  }
  if {$x1 > $nx1} {
    lappend pieces [list $nx1 $y0 $x1 $y1]
  }
  set left  [expr {max($x0, $nx0)}]
  set right [expr {min($x1, $nx1)}]
  if {$y0 < $ny0} {
    lappend pieces [list $left $y0 $right $ny0]
  }
  if {$y1 > $ny1} {
    lappend pieces [list $left $ny1 $right $y1]
  }
  return $pieces
}

if {$corner eq "slow"} {
  set block  [ord::get_db_block]
  set scale  [$block getDbUnitsPerMicron]
  set digits [expr {int(round(log10($scale)))}]

  # notch between the die's inner corner and the bounding box corner that
  # the die leaves out
  set die [$block getDieArea]
  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend outline {*}$point
  }
  set corners [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] [$die yMax] \
    [$die xMin] [$die yMax]]
  foreach {x y} $outline {
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set inner [list $x $y]
    }
  }
  foreach {x y} $corners {
    if {[lsearch -exact [lmap {a b} $outline {list $a $b}] [list $x $y]] < 0} {
      set missing [list $x $y]
    }
  }
  if {![info exists inner] || ![info exists missing]} {
    error "die outline $outline has no notch"
  }
  set notch [list \
    [expr {min([lindex $inner 0], [lindex $missing 0])}] \
    [expr {min([lindex $inner 1], [lindex $missing 1])}] \
    [expr {max([lindex $inner 0], [lindex $missing 0])}] \
    [expr {max([lindex $inner 1], [lindex $missing 1])}]]

  set written [file join $work_dir abstract.lef]
  write_abstract_lef $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file

  set result {}
  set in_obstructions 0
  set layer_line ""
  set removed 0
  foreach line $lines {
    if {!$in_obstructions} {
      lappend result $line
      if {[string trim $line] eq "OBS"} {
        set in_obstructions 1
      }
      continue
    }
    if {[regexp {^\s*LAYER\s} $line]} {
      set layer_line $line
    } elseif {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
      set pieces [outside_notch $box]
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne $box} {
        incr removed
      }
      foreach piece $pieces {
        if {$layer_line ne ""} {
          lappend result $layer_line
          set layer_line ""
        }
        set values [lmap value $piece {format "%.${digits}f" [expr {double($value) / $scale}]}]
        lappend result "${indent}RECT  [join $values " "] ;"
      }
    } elseif {[string trim $line] eq "END"} {
      lappend result "    LAYER OVERLAP ;"
      set points [lmap value $outline {format "%.${digits}f" [expr {double($value) / $scale}]}]
      lappend result "     POLYGON  [join $points " "] ;"
      lappend result $line
      set in_obstructions 0
    } else {
      error "unexpected line in the abstract's obstructions: $line"
    }
  }
  set file [open $stem.lef w]
  puts -nonewline $file [join $result "\n"]
  close $file
  puts "abstract: $removed obstructions cut back to the L, notch [lmap value $notch {expr {double($value) / $scale}}] um"

  set file [open ${stem}_overlap.lef w]
  puts $file "# [string repeat - 70]"
  puts $file "# [file tail $stem]_overlap.lef   Overlap layer for the L-shaped abstract"
  puts $file "# [string repeat - 70]"
  puts $file ""
  puts $file "VERSION 5.8 ;"
  puts $file ""
  puts $file "LAYER OVERLAP"
  puts $file "  TYPE OVERLAP ;"
  puts $file "END OVERLAP"
  puts $file ""
  puts $file "END LIBRARY"
  close $file
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

write_timing_model -library_name $::env(VIEW_NAME)_$corner -cell_name $::env(TOP) ${stem}_$corner.lib

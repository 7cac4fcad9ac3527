# ----------------------------------------------------------------------
# path_report.tcl   One register-to-register path at the slow corner,
#                   with both clock paths expanded
# ----------------------------------------------------------------------

# Used to set a path of one layout beside the same path of another (for
# example a release's base against the one before it). The database, the
# parasitics and the two pins come from the environment, so that the same
# script reads a database built from another checkout.

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {PATH_DATABASE PATH_SPEF PATH_FROM PATH_TO PATH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path_report: $name is not set"
  }
}

foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(PATH_DATABASE)
set ::clock_tree_built 1
read_spef $::env(PATH_SPEF)
read_constraints

set from [get_pins -quiet $::env(PATH_FROM)]
set to   [get_pins -quiet $::env(PATH_TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
  error "path_report: $::env(PATH_FROM) or $::env(PATH_TO) is not one pin of this database"
}

set file [open $::env(PATH_REPORT) w]
puts $file "database  $::env(PATH_DATABASE)"
puts $file "spef      $::env(PATH_SPEF)"
close $file
utl::teeStringBegin
report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 1
set text [utl::teeStringEnd]
if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
  error "path_report: no timed path from $::env(PATH_FROM) to $::env(PATH_TO)"
}
set file [open $::env(PATH_REPORT) a]
puts $file $text
close $file

# ----------------------------------------------------------------------
# views_sdc.tcl   Hand-off constraints of one mode, budgets resolved
# ----------------------------------------------------------------------

set mode     $::env(VIEW_MODE)
set work_dir $::env(VIEW_WORK_DIR)
set stem     [file join $::env(VIEW_DIR) $::env(VIEW_NAME)]
set path     ${stem}_$mode.sdc
file mkdir $work_dir

# ----------------------------------------------------------------------
# Load the hand-off views at both corners
# ----------------------------------------------------------------------

# This session runs in the open timer, not in the router. With scan_en at
# 1 it passes no clock through the ICG cells, so at_mean_arrival picks
# its reference registers among those that every timer clocks in that mode.
# The router picked one behind a clock gate, and every scan port's budget
# then dropped out of the open timer without a message.
define_corners slow fast
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $library
}
read_verilog $stem.v
link_design $::env(TOP)

# The SPEF is read first, so that at_mean_arrival measures the tree with
# its extracted wires, as sign-off does.
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Plain constraints
# ----------------------------------------------------------------------

# The writer gives each budget as a number against its clock and the
# reference register that at_mean_arrival chose. Its header and the slow
# library's name on the drivers are dropped, so that the file reads with
# the Liberty of either corner.
set written [file join $work_dir $mode.sdc]
write_sdc $written
set file [open $written]
set text [read $file]
close $file
set text [regsub -all -line {^#.*\n} $text ""]
set text [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1}]
if {[regexp {sdc\.tcl|mean_arrival} $text]} {
  error "$written still calls on the sign-off installation"
}

set rule [string repeat - 70]
set file [open $path w]
puts $file "# $rule"
puts $file "# [file tail $path]   Constraints of the $mode mode, budgets resolved"
puts $file "# $rule"
puts $file ""
puts -nonewline $file $text
close $file
puts "wrote $path"

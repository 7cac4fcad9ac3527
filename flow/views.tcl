# ----------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block, one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# ----------------------------------------------------------------------
# Load one corner
# ----------------------------------------------------------------------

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
read_db [file join $pnr_dir 14_final.odb]

# The model would count the ports' driving cells into its arcs, the clock
# port's too, and the SoC adds its own drivers, so the constraints are read
# from a copy without set_driving_cell.
set sdc_dir [file join $view_dir constraints_$corner]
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
set spef [file join $view_dir $::env(TOP).spef]
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

if {$corner eq "slow"} {
  set physical_only [list $tap_master FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL]
  write_verilog -remove_cells $physical_only [file join $view_dir $::env(TOP).v]
  write_abstract_lef [file join $view_dir $::env(TOP).lef]
}

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) \
  [file join $view_dir $::env(TOP)_$corner.lib]

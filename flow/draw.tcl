# ----------------------------------------------------------------------
# draw.tcl   Picture of a layout stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros over the outline, without the grid and the rows
set options {}
foreach control [list Nets/Power Nets/Ground Rows/$flow_site] {
  lappend options -display_option [list $control false]
}

save_image -width 1600 {*}$options $::env(LAYOUT_IMAGE)

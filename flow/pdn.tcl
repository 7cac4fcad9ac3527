# ----------------------------------------------------------------------
# pdn.tcl   Power grid from the rails to the M9 supply pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_taps

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net $pdn_power  -pin_pattern {^VDD$} -power
add_global_connection -net $pdn_ground -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $pdn_power -ground $pdn_ground

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

foreach strap $pdn_straps {
  lassign $strap layer strap_width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing \
    -pitch $pitch -offset $offset
}

set layers {M1 M2 M5 M6 M7 M8 M9}
for {set index 1} {$index < [llength $layers]} {incr index} {
  set pair [lrange $layers [expr {$index - 1}] $index]
  set options {}
  foreach rule $pdn_cut_pitch {
    if {[lrange $rule 0 1] eq $pair} {
      lappend options -cut_pitch [lindex $rule 2]
    }
  }
  add_pdn_connect -grid core -layers $pair {*}$options
}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The core's M5 straps run over every SRAM and take its M4 supply rails.
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net [list $pdn_power $pdn_ground] {
  check_power_grid -net $net -floorplanning
}

save_stage 5_pdn

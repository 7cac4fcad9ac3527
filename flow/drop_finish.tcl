# ----------------------------------------------------------------------
# drop_finish.tcl   Database and netlist of the held-open copy
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def [file join $pnr_dir drop_spliced.def]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

global_connect
check_supplies
foreach net [list $pdn_power $pdn_ground] {
  check_power_grid -net $net
}
check_placement -verbose

# every SRAM gate's enable comes from a spare whose inputs are tied low
set gate_pattern {^(g_pair\[\d+\]\.u_pair\.g_bank\[\d+\]\.u_bank|g_lane\[\d+\]\.u_lane\.u_table)\.u_clock_gate\.u_icg$}
set held 0
foreach inst [$block getInsts] {
  if {![regexp $gate_pattern [plain_name $inst]]} {
    continue
  }
  set net [[$inst findITerm ENA] getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$driver eq "" || ![is_spare [$driver getInst]]} {
    error "drop: [plain_name $inst] has no spare on its enable"
  }
  foreach iterm [signal_inputs [$driver getInst]] {
    if {[$iterm getNet] eq "NULL" || ![is_spare_tie_net [$iterm getNet]]} {
      error "drop: spare [[$driver getInst] getName] has an input off its tie net"
    }
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    error "drop: enable net [$net getName] of [plain_name $inst] has other pins"
  }
  incr held
}
puts "drop: $held SRAM clock gates held open"

# ----------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------

save_stage drop
write_verilog -remove_cells $physical_masters [file join $pnr_dir drop.v]

# ----------------------------------------------------------------------
# scan_swap.tcl   Plain flops swapped for scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

array set twin $scan_swap
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The masters differ in pins, so each flop is rebuilt under its own name
# with the same nets, and its scan enable joins the port's net. The scan
# inputs stay open until the chains are stitched after placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[info exists twin($master_name)]} {
    set name [$inst getName]
    array unset pin_net
    foreach iterm [$inst getITerms] {
      set pin_net([[$iterm getMTerm] getName]) [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
    foreach pin {CLK D QN VDD VSS} {
      if {$pin_net($pin) ne "NULL"} {
        [$scan_inst findITerm $pin] connect $pin_net($pin)
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded_masters {
    if {[string match $pattern $master_name]} {
      set excluded 1
    }
  }
  if {[string match ICG* $master_name] || [string match SDF* $master_name]} {
    set excluded 1
  }
  if {!$excluded} {
    error "flop [plain_name $inst] of $master_name has no scan twin"
  }
  incr kept
}

puts "scan: $swapped flops swapped, $kept sequential cells kept"

save_stage 2_scan_swap

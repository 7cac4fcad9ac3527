# ----------------------------------------------------------------------
# handoff_slack.tcl   Worst and port slacks in a bare timer
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------

# Every SIMPLE library of the kit reports timing groups from output pins
# (message 1212). It is held back while the Liberty loads, so that any
# warning that remains comes from the netlist, the SPEF or the SDC.
suppress_msg 1212
foreach library $::env(SLACK_LIBS) {
  read_liberty $library
}
unsuppress_msg 1212

read_verilog $::env(SLACK_NETLIST)
link_design $::env(TOP)
read_spef $::env(SLACK_SPEF)

# The project's constraints take the clock tree as built from this flag,
# and the hand-off constraints do not read it.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set side $::env(SLACK_SIDE)
puts [format "worst %s %.2f" $side [worst_slack -$side]]

# Each port's slack shows its own budget, which the worst slack of the
# block can hide.
foreach port [get_ports *] {
  puts "port [get_full_name $port] [get_property $port slack_$side]"
}

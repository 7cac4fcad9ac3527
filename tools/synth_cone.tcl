# ----------------------------------------------------------------------
# synth_cone.tcl   Mapping of a late change's logic cone
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_liberty {*}$::env(CELL_LIBS)

# The cone is mapped to the masters of the spare cells alone, which the
# change then takes in the base layout.
set_dont_use *
unset_dont_use $::env(SPARE_CELLS)

read_lef {*}$::env(LEF_FILES)

read_rtl -top $::env(CONE_TOP) $::env(CONE_FILE)
read_sdc $::env(CONE_SDC)

synthesize -effort high

write_netlist $::env(CONE_NETLIST)
report_cell_usage -flat > $::env(CONE_NETLIST).cells.rpt

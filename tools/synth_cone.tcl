# ----------------------------------------------------------------------
# synth_cone.tcl   Mapping of a late change's logic cone
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_liberty {*}$::env(CELL_LIBS)

# The cone is mapped to LVT cells alone. Unlike the main synthesis it may use
# the small inverting gates, which the layout flow already uses, to keep the
# change short of inverters.
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFF* DLL* DHL* *_ASAP7_75t_R *_ASAP7_75t_SL}

read_lef {*}$::env(LEF_FILES)

read_rtl -top $::env(CONE_TOP) $::env(CONE_FILE)
read_sdc $::env(CONE_SDC)

synthesize -effort high

write_netlist $::env(CONE_NETLIST)
report_cell_usage -flat > $::env(CONE_NETLIST).cells.rpt

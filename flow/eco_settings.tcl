# ----------------------------------------------------------------------
# eco_settings.tcl   Late-change spare choice and timing repair
# ----------------------------------------------------------------------

# These stand apart from settings.tcl, which every base stage reads, so
# that a change to them does not rebuild the frozen base layout.

# ----------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------

# cone cell and spare group, for a cell that must take its spare from
# that group rather than the nearest free one
set eco_cell_groups {}

# Spares that no change takes. On base 1.3 the router could not reach the
# B1 and B2 pins of two AO22x1 spares with two nets of a change without an
# end-of-line violation between them on M2, in three calls: scheduler
# spare 184 with eco1's nets, and combine spare 127 with eco2's
# (cfg_window[0] on B1 and u_combine.half[1] on B2).
set eco_barred_spares {spare_scheduler_g184 spare_combine_g127}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# repair passes, each routed and extracted, before the stage fails
set eco_repair_passes 3

# slack that the change's paths must reach, setup at SS and hold at FF (ps)
set eco_repair_setup_margin 0.0
set eco_repair_hold_margin  0.0

# A cone cell moves to a nearer free spare of its master only when that
# saves this much distance to the cells it connects to (um).
set eco_repair_gain 2.0

# A net of the change on a failing setup path that spans more than this
# (um, half perimeter) is split by a spare buffer.
set eco_repair_wire 40.0

# setup slack that an endpoint must keep to take a hold buffer (ps)
set eco_repair_hold_room 40.0

set eco_repair_buffer BUFx2_ASAP7_75t_L

# Spare gates that a change may take, buffers included, as
# scripts/eco_compare.py counts them against the gate limit
set eco_gate_limit 149

# A trial layout names its own settings file, read last.
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}

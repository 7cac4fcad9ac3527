# ----------------------------------------------------------------------
# settings.tcl   Distant spares for the late-change repair case
# ----------------------------------------------------------------------

# Two cells of the first change's deepest path (entry_started to
# plan_split) take their spares from cluster c13_00, 87 um east and
# south of the scheduler bank, in place of the bank's.
set eco_cell_groups {
  eco1__246_ c13_00
  eco1__250_ c13_00
}

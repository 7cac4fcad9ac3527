# ----------------------------------------------------------------------
# elster_prach_eco1.toml   Late change 1: priority-first issue
# ----------------------------------------------------------------------

# Design and netlist come from the patched copy in the build folder, and
# the layout from the change stage on the base's final layout.
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/elster_prach.v"
def   = "build/eco1/pnr/eco.def"
gds   = "build/eco1/pnr/elster_prach.gds"

# ----------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------

[frozen]
start  = "build/pnr/14_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "a functional change after netlist freeze: macros, pins, outline and clock tree stay, and no start cell moves"

# ----------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------

# under 150 gates, and at most 300 instances added or moved
[[goal]]
figure = "cells_added"
max    = 149

[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 300

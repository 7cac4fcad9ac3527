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

# The change is made on spare cells, in metal only. Its nets are routed on
# M2 to M5, and none of them had wiring above M5 in the start layout, so
# V5 and every layer above it stay frozen.
[frozen]
start  = "build/pnr/14_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a functional change after the base layers are released: spare cells take the cone, and only the touched nets are routed again"

# ----------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------

# No cell is added or moved. The spares taken are counted by the
# project's own comparison of the two layouts.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# every net that the change touches, and no other
[[goal]]
figure = "nets_rerouted"
min    = 249
max    = 249

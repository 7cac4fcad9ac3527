# ----------------------------------------------------------------------
# elster_prach_eco2.toml   Late change 2: rounding and saturation in the combine
# ----------------------------------------------------------------------

# Design and netlist come from the patched copy in the build folder, and
# the layout from the change stage on the first change's final layout.
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/elster_prach.v"
def   = "build/eco2/pnr/eco.def"
gds   = "build/eco2/pnr/elster_prach.gds"

# ----------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------

# The change is made on spare cells, in metal only. Its nets are routed on
# M2 to M5. One of them had M6 wiring in the start layout, which goes, so
# V6 and every layer above it stay frozen.
[frozen]
start  = "build/eco1/pnr/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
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
min    = 159
max    = 159

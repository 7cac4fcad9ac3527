# ----------------------------------------------------------------------
# elster_prach_drop.toml   Base layout with the SRAM clock gates held open
# ----------------------------------------------------------------------

# The base's design and netlist with the base layout in which every SRAM
# clocks on each cycle, the load that the IR drop limit assumes. Only the
# power and ir checks are run on it (make drop-assumption).
design = "design.json"

[files]
synth = "build/synth/elster_prach.v"
def   = "build/drop/drop.def"

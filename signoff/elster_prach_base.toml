# ----------------------------------------------------------------------
# elster_prach_base.toml   Base revision's design, netlist and layout
# ----------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/synth/elster_prach.v"
def   = "build/pnr/14_final.def"
gds   = "build/pnr/elster_prach.gds"

# ----------------------------------------------------------------------
# elster_prach.toml   Sign-off configuration of the block
# ----------------------------------------------------------------------

include = "signoff/elster_prach.limits.toml"
name    = "elster_prach-$variant"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/synth/elster_prach.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/elster_prach.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/elster_prach_shift.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

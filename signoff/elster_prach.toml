# ----------------------------------------------------------------------
# elster_prach.toml   Sign-off configuration of the block
# ----------------------------------------------------------------------

# The revision's own file names its design, netlist and layout, and for a
# late change what stays frozen (run with -D variant=eco1 or eco2).
include = ["signoff/elster_prach.limits.toml", "signoff/elster_prach_$variant.toml"]
name    = "elster_prach-$variant"

[vars]
variant = "base"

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
# Power
# ----------------------------------------------------------------------

# The SoC's grid feeds each M9 strap every 50 um along its length.
[power]
sources.VDD = [
  ["M9",   10.36,  12.21], ["M9",   10.36,  62.21], ["M9",   10.36, 112.21],
  ["M9",   10.36, 162.21], ["M9",   30.36,  12.21], ["M9",   30.36,  62.21],
  ["M9",   30.36, 112.21], ["M9",   30.36, 162.21], ["M9",   50.36,  12.21],
  ["M9",   50.36,  62.21], ["M9",   50.36, 112.21], ["M9",   50.36, 162.21],
  ["M9",   70.36,  12.21], ["M9",   70.36,  62.21], ["M9",   70.36, 112.21],
  ["M9",   70.36, 162.21], ["M9",   90.36,  12.21], ["M9",   90.36,  62.21],
  ["M9",   90.36, 112.21], ["M9",   90.36, 162.21], ["M9",  110.36,  12.21],
  ["M9",  110.36,  62.21], ["M9",  110.36, 112.21], ["M9",  110.36, 162.21],
  ["M9",  130.36,  12.21], ["M9",  130.36,  62.21], ["M9",  130.36, 112.21],
  ["M9",  130.36, 162.21], ["M9",  150.36,  12.21], ["M9",  150.36,  62.21],
  ["M9",  150.36, 112.21], ["M9",  150.36, 162.21], ["M9",  170.36,  12.21],
  ["M9",  170.36,  62.21], ["M9",  170.36, 112.21], ["M9",  170.36, 162.21],
  ["M9",  190.36,  19.18], ["M9",  190.36,  69.18], ["M9",  210.36,  19.18],
  ["M9",  210.36,  69.18], ["M9",  230.36,  19.18], ["M9",  230.36,  69.18],
  ["M9",  250.36,  19.18], ["M9",  250.36,  69.18], ["M9",  270.36,  19.18],
  ["M9",  270.36,  69.18], ["M9",  290.36,  19.18], ["M9",  290.36,  69.18],
  ["M9",  310.36,  19.18], ["M9",  310.36,  69.18], ["M9",  330.36,  19.18],
  ["M9",  330.36,  69.18],
]
sources.VSS = [
  ["M9",    7.16,  12.21], ["M9",    7.16,  62.21], ["M9",    7.16, 112.21],
  ["M9",    7.16, 162.21], ["M9",   27.16,  12.21], ["M9",   27.16,  62.21],
  ["M9",   27.16, 112.21], ["M9",   27.16, 162.21], ["M9",   47.16,  12.21],
  ["M9",   47.16,  62.21], ["M9",   47.16, 112.21], ["M9",   47.16, 162.21],
  ["M9",   67.16,  12.21], ["M9",   67.16,  62.21], ["M9",   67.16, 112.21],
  ["M9",   67.16, 162.21], ["M9",   87.16,  12.21], ["M9",   87.16,  62.21],
  ["M9",   87.16, 112.21], ["M9",   87.16, 162.21], ["M9",  107.16,  12.21],
  ["M9",  107.16,  62.21], ["M9",  107.16, 112.21], ["M9",  107.16, 162.21],
  ["M9",  127.16,  12.21], ["M9",  127.16,  62.21], ["M9",  127.16, 112.21],
  ["M9",  127.16, 162.21], ["M9",  147.16,  12.21], ["M9",  147.16,  62.21],
  ["M9",  147.16, 112.21], ["M9",  147.16, 162.21], ["M9",  167.16,  12.21],
  ["M9",  167.16,  62.21], ["M9",  167.16, 112.21], ["M9",  167.16, 162.21],
  ["M9",  187.16,  12.21], ["M9",  187.16,  62.21], ["M9",  187.16, 112.21],
  ["M9",  187.16, 162.21], ["M9",  207.16,  19.18], ["M9",  207.16,  69.18],
  ["M9",  227.16,  19.18], ["M9",  227.16,  69.18], ["M9",  247.16,  19.18],
  ["M9",  247.16,  69.18], ["M9",  267.16,  19.18], ["M9",  267.16,  69.18],
  ["M9",  287.16,  19.18], ["M9",  287.16,  69.18], ["M9",  307.16,  19.18],
  ["M9",  307.16,  69.18], ["M9",  327.16,  19.18], ["M9",  327.16,  69.18],
]

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_hop.request", "u_ring_node.u_regs.acknowledge", "u_ring_node.core_reset"]
reason = "The four-phase request and acknowledge and the core's reset state each cross through a two-flop sync_bit."

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_hop.access_kind", "u_ring_node.u_hop.access_address", "u_ring_node.u_hop.access_data"]
to     = ["u_ring_node.u_regs.captured_kind", "u_ring_node.u_regs.captured_address", "u_ring_node.u_regs.captured_data"]
reason = "The ring side holds the access from before the request until after the acknowledge, and the core captures it when it first sees the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_regs.response_status", "u_ring_node.u_regs.response_data"]
to     = ["u_ring_node.u_hop.waiting_status", "u_ring_node.u_hop.waiting_data"]
reason = "The core holds the response from before the acknowledge until the request falls, and the ring side captures it on the synchronized acknowledge."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_reset_root.stage1"]
reason = "rst_n asserts the core reset synchronizer asynchronously and is released through it on clk."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2", "u_ring_reset_root.stage1"]
reason = "ring_rst_n asserts the ring reset synchronizer asynchronously and is released through it on ring_clk."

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

[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "Lockup latches stand on scan hops between clock leaves that would need more than one hold buffer. Each opens while its launching leaf's clock is low, and drives only a scan flop's SI, which scan_en deselects in functional mode."

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ----------------------------------------------------------------------
# elster_prach.limits.toml   Specification limits for sign-off
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                 # per rail

[routing]
top_layer        = "M7"         # signals and clocks on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power only

# The SRAM views give 2.96 mW each at 1.1 GHz. A bank is specified at 3 mW
# at 1 GHz, 3.3 mW at 1.1 GHz, so 0.34 mW is added. A table is specified at
# 2.2 mW at 1.1 GHz and keeps the 2.96 mW of its view, since nothing can be
# taken off.
[power]
macro_mw.fakeram_256x64 = 0.34
workload                = "test=workload"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# core clock, 1.1 GHz grade
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------

# front end abuts the west edge
[[timing.port]]
name      = ["samp_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# coarse detector in the notch
[[timing.port]]
name      = ["cand_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

# result consumer across the die
[[timing.port]]
name      = ["res_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
load_ff   = 10

# register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports, 40% of the clock period in either mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# 32 candidates, first candidate accepted to last result accepted
[[goal]]
figure = "bench_occasion_cycles"
max    = 450000

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# bounding box of the L at 46% starting utilization, 348.84 by 174.42 um
[[goal]]
figure = "die_area_um2"
max    = 60845

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# whole workload run at TT and 1.1 GHz, every revision
[[goal]]
figure = "power_mw"
max    = 72

# ----------------------------------------------------------------------
# elster_prach_common.sdc   Clocks, ports and exceptions of every mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# real latencies once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# Scan enable is held within a mode, at 0 in functional use and at 1 in shift.
set_case_analysis $test_value [get_ports scan_en]
# Test mode is held like scan enable, and in shift it bypasses the reset synchronizers.
set_case_analysis $test_value [get_ports scan_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {samp_tready cand_ready ring_out_* scan_out*}]
set_load 10 [get_ports {res_tdata* res_tvalid res_tlast}]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# sample stream, west edge
set samp_inputs [get_ports {samp_tdata* samp_tdest* samp_tvalid samp_tlast}]
set_input_delay  {*}$core_edge -max 400 $samp_inputs
set_input_delay  {*}$core_edge -min 0   $samp_inputs
set_output_delay {*}$core_edge -max 400 [get_ports samp_tready]
set_output_delay {*}$core_edge -min 0   [get_ports samp_tready]

# candidate link, notch edges
set cand_inputs [get_ports {cand_valid cand_data*}]
set_input_delay  {*}$core_edge -max 350 $cand_inputs
set_input_delay  {*}$core_edge -min 0   $cand_inputs
set_output_delay {*}$core_edge -max 350 [get_ports cand_ready]
set_output_delay {*}$core_edge -min 0   [get_ports cand_ready]

# result stream, south edge
set res_outputs [get_ports {res_tdata* res_tvalid res_tlast}]
set_input_delay  {*}$core_edge -max 550 [get_ports res_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports res_tready]
set_output_delay {*}$core_edge -max 550 $res_outputs
set_output_delay {*}$core_edge -min 0   $res_outputs

# register ring
set_input_delay  {*}$ring_edge -max 4500 [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out_*]

# scan, chains 0 to 15 on clk and chain 16 on ring_clk
set core_scan_inputs  {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set core_scan_budget [expr {0.4 * $clk_period}]
set ring_scan_budget [expr {0.4 * $ring_clk_period}]

set_input_delay  {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0                 $core_scan_outputs
set_input_delay  {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_edge -min 0                 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring_edge -min 0                 [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# rst_n only reaches its reset_sync, which releases it on clk. Bound it to one
# functional core period (909 ps at the 1.1 GHz grade) to keep the reset net
# short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n only reaches its reset_sync, which releases it on ring_clk. Bound it
# to one functional core period (909 ps) to keep the reset net short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------
# Crossing between clk and ring_clk
# ----------------------------------------------------------------------

# Request, acknowledge and reset state cross through two-flop synchronizers, and
# the address, write data and read data registers hold still from before the
# request until after the acknowledge. Bound each direction to one functional
# core period (909 ps), so that a held word settles at least one period before
# the far side sees its request, and the synchronizers' first stages keep a
# short path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound for the acknowledge, the read data and the core's reset state.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

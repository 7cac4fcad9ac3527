# ----------------------------------------------------------------------
# elster_prach.sdc   Functional mode constraints
# ----------------------------------------------------------------------

# 1.1 GHz grade
set clk_period      909
set ring_clk_period 10000
set test_value      0
# the functional core period, which bounds the resets and the crossing
set core_period     $clk_period

source [file join [file dirname [info script]] elster_prach_common.sdc]

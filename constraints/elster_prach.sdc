# ----------------------------------------------------------------------
# elster_prach.sdc   Functional mode constraints
# ----------------------------------------------------------------------

set clk_period      1000
set ring_clk_period 10000
set test_value      0

source [file join [file dirname [info script]] elster_prach_common.sdc]

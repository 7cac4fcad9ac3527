# ----------------------------------------------------------------------
# elster_prach.sdc   Functional mode constraints
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] elster_prach_grade.sdc]

set clk_period      $core_period
set ring_clk_period 10000
set test_value      0

source [file join [file dirname [info script]] elster_prach_common.sdc]

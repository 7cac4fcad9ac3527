# ----------------------------------------------------------------------
# elster_prach_shift.sdc   Scan shift mode constraints
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] elster_prach_grade.sdc]

# both clocks shift at 100 MHz
set clk_period      10000
set ring_clk_period 10000
set test_value      1

source [file join [file dirname [info script]] elster_prach_common.sdc]

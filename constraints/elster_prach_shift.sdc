# ----------------------------------------------------------------------
# elster_prach_shift.sdc   Scan shift mode constraints
# ----------------------------------------------------------------------

# both clocks shift at 100 MHz
set clk_period      10000
set ring_clk_period 10000
set test_value      1
# the functional core period of elster_prach.sdc, which bounds the resets and
# the crossing in every mode
set core_period     909

source [file join [file dirname [info script]] elster_prach_common.sdc]

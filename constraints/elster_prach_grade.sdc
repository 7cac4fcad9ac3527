# ----------------------------------------------------------------------
# elster_prach_grade.sdc   Core clock period of the speed grade
# ----------------------------------------------------------------------

# 1.1 GHz grade. Both modes bound the resets and the crossing by it.
set core_period 909

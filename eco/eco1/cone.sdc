# ----------------------------------------------------------------------
# cone.sdc   Delay target of the priority cone, in ps
# ----------------------------------------------------------------------

# The cone sits in front of the issue logic's longest paths, so it is
# mapped for delay. The existing find-first's result arrives later than
# the register outputs, and passes the last choice alone.
create_clock -name cone -period 150
set_input_delay 0 -clock cone [get_ports {valid_n* started_n* priority_n*}]
set_input_delay 100 -clock cone [get_ports index_base*]
set_output_delay 0 -clock cone [all_outputs]

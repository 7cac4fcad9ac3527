# ----------------------------------------------------------------------
# cursor.sdc   Delay target of the layout cursor's cone, in ps
# ----------------------------------------------------------------------

# The cursor's existing next states end the scheduler's longest paths, so
# they pass the last gate alone.
create_clock -name cone -period 150
set_input_delay 0 -clock cone [get_ports {next_used_n cur_valid_n lane_n*}]
set_input_delay 100 -clock cone [get_ports {next_used_base cur_valid_base_n}]
set_output_delay 0 -clock cone [all_outputs]

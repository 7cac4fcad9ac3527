# ----------------------------------------------------------------------
# cone.sdc   Delay target of the rounding cone, in ps
# ----------------------------------------------------------------------

# The range test comes last out of the shifter, about 200 ps before the
# truncation register's setup, so it passes the saturation choice alone.
# The slice comes somewhat earlier, and the round bit's choice starts from
# registers.
create_clock -name cone -period 300
set_input_delay 0 -clock cone [get_ports {half_n* window_n*}]
set_input_delay 150 -clock cone [get_ports shifted*]
set_input_delay 240 -clock cone [get_ports outside_n]
set_output_delay 0 -clock cone [all_outputs]
set_load 2 [all_outputs]
set_max_transition 60 [current_design]

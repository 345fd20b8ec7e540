# REGISTER RING
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 1800 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 1800 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# NODE NUMBER STRAP
# ring_node_id is tied at integration and never changes while the ring runs.
# It is bounded like an asynchronous input instead of being given a ring budget.
set_input_delay {*}$outside 0 [get_ports {ring_node_id[*]}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
set_false_path -hold -from [get_ports {ring_node_id[*]}]

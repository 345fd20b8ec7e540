# TEST ACCESS PORT
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi}]

# TDO is launched on the falling edge of TCK as IEEE 1149.1 requires, and a
# 10 ns delay before the next rising edge would leave no time for the flop.
# The budget is read as TCK falling to TDO valid within 10 ns.
set_output_delay {*}$outside -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tap_tdo]

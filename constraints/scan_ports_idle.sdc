# SCAN PORTS OUTSIDE SHIFT
# test_mode holds scan_out low here. The pins keep the tester's 4 ns budget so
# that no output is left without a delay.
set_output_delay {*}[at_mean_arrival core_clk] -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_out[*]}]

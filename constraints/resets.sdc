# RESETS
# The resets are asserted asynchronously. Each is bounded by one period of its
# own clock, which also covers the handshake outputs that it gates. The input
# delays only name each reset's clock, without a reference pin, because the
# bound ignores clock latency at both ends.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 740 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n trst_n}]

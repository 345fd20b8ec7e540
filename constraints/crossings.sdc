# CLOCK CROSSINGS
# The three clocks are asynchronous. Every crossing passes a synchronizer or a
# held handshake word, so each is bounded by one period of the faster clock
# instead of being cut by clock groups, which would drop the bound.
foreach {launch capture} {core_clk ring_clk ring_clk core_clk core_clk tck tck core_clk} {
  set_max_delay 740 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# RESETS
# The resets are asserted asynchronously. Each is bounded by one period of its
# own clock, which also covers the handshake outputs that it gates. The input
# delays only name each reset's clock.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
set_input_delay {*}[at_mean_arrival tck] 0 [get_ports trst_n]
set_max_delay 740 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n trst_n}]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every crossing passes a synchronizer or a
# held handshake word, so each is bounded by one period of the faster clock
# instead of being cut by clock groups, which would drop the bound.
foreach {launch capture} {core_clk ring_clk ring_clk core_clk core_clk tck tck core_clk} {
  set_max_delay 740 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

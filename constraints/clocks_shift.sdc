set_units -time ps -capacitance fF

# CLOCKS
# The tester drives all three clock pins from its one shift clock, so they are
# timed together and hold between domains rests on the lockup latches.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 10000 [get_ports tck]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 740 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

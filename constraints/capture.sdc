source constraints/clocks_at_speed.sdc

# MODE
# Capture: test mode on, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Capture: functional paths selected at every scan flop.
set_case_analysis 0 [get_ports scan_en]
# Capture: compressed chains, as in production test.
set_case_analysis 0 [get_ports test_bypass]
# Capture: the tester holds the scan inputs during the capture pulses.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/environment.sdc
source constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/core_ports.sdc
source constraints/ring_ports.sdc
source constraints/tap_ports.sdc
source constraints/scan_ports_idle.sdc

# The tester strobes scan_out only while shifting. In capture the pins show the
# chain tails, which the next shift unloads at 10 ns, so setup is not checked.
set_false_path -setup -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
source constraints/resets.sdc

# Test mode takes the ring reset past its synchronizer to the core end of the
# ring handshake, a crossing that is bounded like the others.
set_max_delay 740 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]

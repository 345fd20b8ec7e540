source constraints/clocks_at_speed.sdc

# MODE
# The layout is repaired in one session for every mode. scan_en, test_mode and
# test_bypass are left free, so that the shift paths through SI and the bypass
# links get hold repair. The sign-off modes then hold them by case analysis.

source constraints/environment.sdc
source constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/core_ports.sdc
source constraints/ring_ports.sdc
source constraints/tap_ports.sdc

# SCAN PORTS
# Tester timing on the core clock, as in the shift modes. Setup on these pins
# is timed in the shift modes at 10 ns. Against the 740 ps clock here the 4 ns
# budget cannot be met, so only their hold is checked.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
source constraints/resets.sdc

# Test mode takes the ring reset past its synchronizer to the core end of the
# ring handshake, bounded as in the capture mode.
set_max_delay 740 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]

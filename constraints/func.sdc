source constraints/clocks_at_speed.sdc

# MODE
# Functional use: test control held inactive at integration.
set_case_analysis 0 [get_ports test_mode]
# Functional use: scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional use: chains not concatenated.
set_case_analysis 0 [get_ports test_bypass]
# Functional use: scan inputs tied low at integration.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/environment.sdc
source constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/core_ports.sdc
source constraints/ring_ports.sdc
source constraints/tap_ports.sdc
source constraints/scan_ports_idle.sdc
source constraints/crossings.sdc
source constraints/resets.sdc

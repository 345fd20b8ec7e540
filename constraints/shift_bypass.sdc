source constraints/clocks_shift.sdc

# MODE
# Shift: test mode on, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Bypass shift: the chains are concatenated four by eight.
set_case_analysis 1 [get_ports test_bypass]

source constraints/environment.sdc
source constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/shift_ports.sdc

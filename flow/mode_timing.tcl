source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design vsc_top

set mode $::env(MODE)
set report $::env(REPORT_DIR)/$mode
read_sdc constraints/$mode.sdc
check_setup -verbose > $report.check_setup.txt
report_checks -path_delay max -group_path_count 5 -format end > $report.timing.txt
report_checks -path_delay max >> $report.timing.txt
report_worst_slack -max >> $report.timing.txt
report_worst_slack -min >> $report.timing.txt

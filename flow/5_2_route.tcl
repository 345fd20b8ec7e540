source flow/stage.tcl
load_stage 5_1_grt
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/report_worst.tcl
set reports $flow_dir/reports

# DETAILED ROUTE
# Signals and clocks on M2 to M7. Pins on M1 are reached from above.
read_guides $flow_dir/5_1_grt.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/5_2_route.drc.rpt -verbose 1

# The database is written before extraction, which drops the router's patches.
save_stage 5_2_route

# REPORTS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -allow_connection_faults -for_timing
report_worst_by_unit $reports/5_2_route.worst.txt
report_clock_skew > $reports/5_2_route.skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/5_2_route.paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/5_2_route.hold_paths.txt
report_stage_summary $reports/5_2_route.summary.txt 5_2_route
report_design_area >> $reports/5_2_route.summary.txt

source flow/stage.tcl
load_stage 4_cts
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/report_worst.tcl
set reports $flow_dir/reports

# GLOBAL ROUTE
# The reserved M7 channels are routing blockages already, so signals keep to
# the other two thirds of M7.
set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_stage_summary $reports/5_1_grt.before_repair.txt 5_1_grt_before_repair
global_route -start_incremental
repair_timing -setup -setup_margin 0
# Hold repair keeps the setup margin, as after the tree.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion_repair.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_by_unit $reports/5_1_grt.worst.txt
report_clock_skew > $reports/5_1_grt.skew.txt
report_clock_latency >> $reports/5_1_grt.skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/5_1_grt.paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/5_1_grt.hold_paths.txt
report_stage_summary $reports/5_1_grt.summary.txt 5_1_grt
report_design_area >> $reports/5_1_grt.summary.txt
report_cell_usage > $reports/5_1_grt.cells.txt

write_guides $flow_dir/5_1_grt.guide
save_stage 5_1_grt

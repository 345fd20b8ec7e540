source flow/stage.tcl
load_stage 5_6_shift_skew
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/report_worst.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports

# FILL
filler_placement $filler_cells
source flow/supply.tcl
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $reports/6_final.drc.rpt
save_stage 6_final
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $flow_dir/6_final.v

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
report_worst_by_unit $reports/6_final.worst.txt
report_clock_skew > $reports/6_final.skew.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $reports/6_final.paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} > $reports/6_final.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical.txt
report_stage_summary $reports/6_final.summary.txt 6_final
report_design_area >> $reports/6_final.summary.txt
report_cell_usage > $reports/6_final.cells.txt

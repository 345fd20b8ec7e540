source flow/stage.tcl
load_stage 3_1_global
source flow/timing_setup.tcl
source flow/report_worst.tcl
set reports $flow_dir/reports

# SCAN ORDER
# The chains are ordered again on legal places, before repair buffers any of
# their nets. The reorder rewrites the chain list, so it starts from the one
# that the stitch left.
file copy -force $reports/3_1_global.scan_chains.txt $reports/scan_chains.txt
detailed_placement
optimize_mirroring
source flow/stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# The paths that fail before timing repair are the ones to shorten in the RTL.
report_worst_by_unit $reports/3_place.worst_before_repair.txt

# TIMING REPAIR AND LEGALIZATION
# The chains are ordered once more before the last legalization, so that it
# and the mirroring see the final links. Each link loads a functional QN net,
# so timing is repaired again on the new links.
repair_timing -setup -setup_margin 0
source flow/stitch.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
mirror_scan_flops
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_by_unit $reports/3_place.worst.txt
report_design_area > $reports/3_place.area.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place.endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/3_place.paths.txt
report_worst_slack -max > $reports/3_place.slack.txt
report_tns >> $reports/3_place.slack.txt
report_worst_slack -min >> $reports/3_place.slack.txt
report_cell_usage > $reports/3_place.cells.txt

save_stage 3_place

source flow/stage.tcl
load_stage 6_final
set mode $::env(MODE)
set corner [dict get {setup slow hold fast} $::env(SIDE)]
set side [dict get {setup max hold min} $::env(SIDE)]
set ::clock_tree_built 1
read_spef $flow_dir/6_final.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Every arc is listed, wires on the input pins, so that cell and wire delay
# can be told apart.
report_checks -path_delay $side -corner $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins fanout} -format full_clock_expanded -digits 4 > $::env(OUT)

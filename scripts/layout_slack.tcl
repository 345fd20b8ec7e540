source flow/stage.tcl
load_stage 6_final
set ::clock_tree_built 1
set mode $::env(MODE)
if {$mode eq "flow"} {
  source flow/timing_setup.tcl
} else {
  read_sdc constraints/$mode.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers
}
set_propagated_clock [all_clocks]
source flow/report_worst.tcl
read_spef $flow_dir/6_final.spef
report_stage_summary $::env(OUT) $mode

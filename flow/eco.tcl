source flow/stage.tcl

# ROUNDS
# The first round repairs the routed design against the layout's own
# constraints. Each later round reads one shift mode's constraints alone, in
# which all three clocks are one tester clock and the resets are timed from
# the mean arrival, and mends only the hold and removal misses that it adds.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "flow"}]
load_stage $from
set ::clock_tree_built 1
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
set block [ord::get_db_block]
set reports $flow_dir/reports
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# EXTRACTED TIMING
# The timer takes extracted parasitics only through a SPEF file. The file is
# read again after the incremental route starts, which drops them.
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $flow_dir/$to.routed.spef
read_spef $flow_dir/$to.routed.spef
report_stage_summary $reports/$to.before.txt ${to}_before
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# Nets named in the router's report of the routed database.
proc violating_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
  }
  close $file
  return $nets
}
set violating [violating_nets $reports/$from.drc.rpt]
puts "eco: [llength $violating] nets in the router's violations"
# In a shift mode, ends within 5 ps of a miss count too, the gap seen
# between this timing and sign-off's.
set hold_target [expr {$mode eq "flow" ? 0 : 5}]
if {$setup_slack >= 0 && $hold_slack >= $hold_target * 1e-12 && ![llength $violating]} {
  puts "eco: nothing to repair"
  save_stage $to
  report_stage_summary $reports/$to.summary.txt $to
  if {[file exists $reports/$from.drc.rpt]} { file copy -force $reports/$from.drc.rpt $reports/$to.drc.rpt }
  exit
}

# EDITS
# Every instance and its master and place are noted, so that the nets of new,
# resized and moved cells can be routed again afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Only the side that fails is repaired, so that passing paths keep their
# cells and wires.
global_route -start_incremental
read_spef $flow_dir/$to.routed.spef
if {$mode eq "flow"} {
  if {$setup_slack < 0} { repair_timing -setup -setup_margin 0 }
  if {$hold_slack < 0} { repair_timing -hold -hold_margin $eco_hold_margin }
} elseif {$hold_slack < $hold_target * 1e-12} {
  # Delay buffers go right before each pin that misses, so that no shared
  # net (a reset's trunk, say) is slowed for the functional modes.
  set hold_buffer BUFx2_ASAP7_75t_R
  set number 0
  for {set round 0} {$round < 6} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
      lappend pins [$path endpoint]
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -load_pins $pin -buffer_cell $hold_buffer \
        -buffer_name eco_${mode}_hold_$number -net_name eco_${mode}_hold_$number
      incr number
    }
  }
  puts "eco: $number delay buffers for $mode"
}
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# Nets whose driver or loads were removed have changed too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
# The nets of the router's last violations are routed again from scratch.
foreach name $violating {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/$to.drc.rpt -verbose 1
save_stage $to

# REPORTS
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
report_worst_by_unit $reports/$to.worst.txt
report_stage_summary $reports/$to.summary.txt $to

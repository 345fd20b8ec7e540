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
  # The shift modes' skew constraints came after this layout was released.
  # These rounds read the modes without them, and still mend every hold
  # check that they remove, so that the layout is rebuilt as released.
  set ::shift_as_released 1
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
# Setup is repaired to 5 ps, the gap seen between this timing and sign-off's
# on one layout, so that a path at +0.1 ps here does not miss there.
set eco_setup_margin [expr {$mode eq "flow" ? 5 : -1e6}]
if {$setup_slack >= $eco_setup_margin * 1e-12 && $hold_slack >= $hold_target * 1e-12 && ![llength $violating]} {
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
  if {$setup_slack < $eco_setup_margin * 1e-12} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {$hold_slack < 0} { repair_timing -hold -hold_margin $eco_hold_margin }
} elseif {$hold_slack < $hold_target * 1e-12} {
  # Delay buffers go on the input of the gate that drives each pin that
  # misses, on the side of the missing path, so that neither a shared net (a
  # reset's trunk, say) nor the gate's other inputs, which carry the
  # functional paths into an enabled register, are slowed for the functional
  # modes. Where the endpoint is driven by a register or a port, the buffer
  # goes right before the endpoint.
  set hold_buffer BUFx2_ASAP7_75t_R
  set number 0
  for {set round 0} {$round < 6} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path_end endpoint]
      set path_pins [[$path_end path] pins]
      if {[llength $path_pins] > 2} {
        set driver [[lindex $path_pins 1] instance]
        set side [lindex $path_pins 2]
        if {$driver ne "NULL" && [$side instance] eq $driver && [get_property $side direction] eq "input"
            && ![get_property [$driver liberty_cell] is_sequential]
            && [llength [get_pins -of_objects $driver -filter "direction==input"]] > 1} {
          set pin $side
        }
      }
      if {[get_full_name $pin] ni [lmap item $pins {get_full_name $item}]} { lappend pins $pin }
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

source flow/stage.tcl
load_stage 5_5_shift_bypass
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $flow_dir/reports
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# SHIFT TIMING
# Bypass shift is timed, with the skew constraints, because its path from the
# chain tail to the scan output is the shorter of the two shift modes.
set mode shift_bypass
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers
set_propagated_clock [all_clocks]
source flow/report_worst.tcl

# The repair rounds before this stage write no parasitics of their result.
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $flow_dir/5_6_shift_skew.routed.spef
read_spef $flow_dir/5_6_shift_skew.routed.spef
report_stage_summary $reports/5_6_shift_skew.before.txt 5_6_shift_skew_before

set launch_clock ring_clk
set output_port {scan_out[3]}
set skew_ps 1000.0
set margin_ps 50.0
set delay_cell BUFx2_ASAP7_75t_R

proc tail_path {side corner} {
  lindex [find_timing_paths -from [get_clocks $::launch_clock] -to [get_ports $::output_port] -path_delay $side \
            -corner $corner -group_path_count 1 -endpoint_path_count 1] 0
}

proc path_slack_ps {side corner} {
  set path_end [tail_path $side $corner]
  if {$path_end eq ""} { error "shift skew: no path from $::launch_clock to $::output_port" }
  get_property $path_end slack
}

proc report_tail {file title} {
  set out [open $file a]
  puts $out $title
  close $out
  foreach side {min max} {
    foreach corner {fast slow} {
      report_checks -from [get_clocks $::launch_clock] -to [get_ports $::output_port] -path_delay $side \
        -corner $corner -fields {input_pins fanout} -digits 1 >> $file
    }
  }
}

set tail_report $reports/5_6_shift_skew.tail_path.txt
file delete $tail_report
report_tail $tail_report "BEFORE"
set path_end [tail_path min fast]
set tail [get_full_name [get_property $path_end startpoint]]
puts "shift skew: tail $tail, hold slack [format %.1f [path_slack_ps min fast]] ps at fast"

# CHAIN START
# The delay goes before the codec's pins on the tail's net, which both the
# compactor and the bypass read, so that the chain serves both shift modes.
# The net's other loads are functional and stay on the tail's own net.
set codec_pin ""
foreach pin [[$path_end path] pins] {
  if {[string match u_scan_codec* [get_full_name [$pin instance]]] && [get_property $pin direction] eq "input"} {
    set codec_pin $pin
    break
  }
}
if {$codec_pin eq ""} { error "shift skew: the path from $tail does not enter the codec" }
set branch [get_nets -of_objects $codec_pin]
set loads {}
set kept {}
foreach pin [get_pins -of_objects $branch -filter "direction==input"] {
  if {[string match u_scan_codec* [get_full_name [$pin instance]]]} {
    lappend loads $pin
  } else {
    lappend kept [get_full_name $pin]
  }
}
puts "shift skew: net [get_full_name $branch] into [join [lmap pin $loads {get_full_name $pin}] {, }], kept on it: [join $kept {, }]"

# START STATE
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# DELAY CHAIN
# Cells are added before the codec pins one at a time until the hold slack at
# the fast corner covers the skew and its margin. New nets carry no wire at
# this point, and routing only adds delay. The parasitics are read again
# after the incremental route starts, which drops them.
global_route -start_incremental
read_spef $flow_dir/5_6_shift_skew.routed.spef
set target_ps [expr {$skew_ps + $margin_ps}]
set added {}
while {[path_slack_ps min fast] < $target_ps} {
  if {[llength $added] >= 120} { error "shift skew: 120 delay cells do not reach $target_ps ps" }
  set inst [insert_buffer -load_pins $loads -buffer_cell $delay_cell \
              -buffer_name shift_skew_ -net_name shift_skew_net_]
  lappend added [get_full_name $inst]
}
puts "shift skew: [llength $added] delay cells, hold slack [format %.1f [path_slack_ps min fast]] ps at fast before placement"

# Insertion can push a neighbour aside by a site to make room, which would
# leave that cell off its routed pins. Such cells go back, and legalization
# then moves the new cell instead.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master location orient
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
}
puts "shift skew: $restored cells put back after insertion"

# PLACEMENT
# Only the new cells are free to move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# CHAIN ORDER
# Legalization scatters the delay cells over the free sites near the codec
# without regard to their order, and the chain's wire is part of the scan
# path. The cells are alike, so they take the same sites again in the order of
# a short path from the tail to the codec: nearest site first, then 2-opt.
proc site_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set tail_driver [[[$block findNet [get_full_name $branch]] getFirstOutput] getInst]
set codec_inst [$block findInst [get_full_name [[lindex $loads 0] instance]]]
set sites {}
foreach name $added {
  set inst [$block findInst $name]
  lappend sites [list {*}[$inst getLocation] [$inst getOrient]]
}
set length_before 0
set previous [$tail_driver getLocation]
foreach site $sites {
  set length_before [expr {$length_before + [site_distance $previous $site]}]
  set previous $site
}
set length_before [expr {$length_before + [site_distance $previous [$codec_inst getLocation]]}]

set order [list [$tail_driver getLocation]]
set left $sites
while {[llength $left]} {
  set best 0
  for {set index 1} {$index < [llength $left]} {incr index} {
    if {[site_distance [lindex $order end] [lindex $left $index]] < [site_distance [lindex $order end] [lindex $left $best]]} {
      set best $index
    }
  }
  lappend order [lindex $left $best]
  set left [lreplace $left $best $best]
}
lappend order [$codec_inst getLocation]
set last [expr {[llength $order] - 2}]
set improved 1
while {$improved} {
  set improved 0
  for {set first 1} {$first < $last} {incr first} {
    for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
      set before [expr {[site_distance [lindex $order $first-1] [lindex $order $first]] \
                        + [site_distance [lindex $order $second] [lindex $order $second+1]]}]
      set after [expr {[site_distance [lindex $order $first-1] [lindex $order $second]] \
                       + [site_distance [lindex $order $first] [lindex $order $second+1]]}]
      if {$after < $before} {
        set order [lreplace $order $first $second {*}[lreverse [lrange $order $first $second]]]
        set improved 1
      }
    }
  }
}
set length_after 0
for {set index 1} {$index < [llength $order]} {incr index} {
  set length_after [expr {$length_after + [site_distance [lindex $order $index-1] [lindex $order $index]]}]
}
foreach name $added site [lrange $order 1 end-1] {
  set inst [$block findInst $name]
  $inst setOrient [lindex $site 2]
  $inst setLocation [lindex $site 0] [lindex $site 1]
}
puts [format "shift skew: delay chain over its sites %.1f um before and %.1f um after ordering" \
        [expr {$length_before / double([$block getDbUnitsPerMicron])}] [expr {$length_after / double([$block getDbUnitsPerMicron])}]]
foreach inst $locked { $inst setPlacementStatus PLACED }
source flow/supply.tcl
check_placement -verbose

# ROUTE
set touched [list [get_full_name $branch]]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} { lappend touched [$net getName] }
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "shift skew: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/5_6_shift_skew.drc.rpt -verbose 1
save_stage 5_6_shift_skew

# CHANGES
set report [open $reports/5_6_shift_skew.changes.txt w]
set moved {}
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  if {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
dict for {name -} $start {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
puts $report "cells added [llength $added]"
foreach name $added {
  set inst [$block findInst $name]
  puts $report "  added $name [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "cells removed [llength $removed]"
foreach name $removed { puts $report "  removed $name" }
puts $report "cells moved or changed [llength $moved]"
foreach name $moved { puts $report "  moved $name" }
puts $report "pins rewired [llength $loads], loads kept on the tail's net [llength $kept]"
foreach pin $loads { puts $report "  rewired [get_full_name [$pin instance]] [get_property $pin lib_pin_name]" }
puts $report "nets rerouted [llength $touched]"
close $report
puts "shift skew: [llength $added] added, [llength $removed] removed, [llength $moved] moved, [llength $touched] nets rerouted"

# REPORTS
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $flow_dir/5_6_shift_skew.spef
read_spef $flow_dir/5_6_shift_skew.spef
report_tail $tail_report "AFTER"
set out [open $reports/5_6_shift_skew.tail_slack.txt w]
foreach {side corner} {min fast min slow max slow max fast} {
  puts $out [format "%s %s %s %.1f" $mode [dict get {min hold max setup} $side] $corner [path_slack_ps $side $corner]]
}
# Setup of the tail path with the launching clock late by the skew.
set_clock_latency -source $skew_ps [get_clocks $launch_clock]
foreach corner {slow fast} {
  puts $out [format "%s setup %s %.1f with %s %.0f ps late" $mode $corner [path_slack_ps max $corner] $launch_clock $skew_ps]
}
set_clock_latency -source 0 [get_clocks $launch_clock]
close $out
report_stage_summary $reports/5_6_shift_skew.summary.txt 5_6_shift_skew

set hold_ps [path_slack_ps min fast]
if {[llength $moved] || [llength $removed]} {
  puts "shift skew: FAIL [llength $moved] cells moved or changed, [llength $removed] removed"
  exit 1
}
if {$hold_ps < $skew_ps} {
  puts "shift skew: FAIL hold slack of the tail path [format %.1f $hold_ps] ps after routing, under $skew_ps ps"
  exit 1
}

source flow/stage.tcl
load_stage 6_final
set ::clock_tree_built 1
read_spef $flow_dir/6_final.spef
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)
set enable_port [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]

# TREE
# The port's net is followed through buffers and inverters. Every other input
# pin on the way is a load, and a load that is neither a scan flop's SE nor a
# clock gate's SE fails the report, since the settling time would then not
# cover it.
set port [get_ports $enable_port]
set nets [list [list [get_nets -of_objects $port] 0]]
set buffers 0
set depth 0
set loads {}
while {[llength $nets]} {
  lassign [lindex $nets 0] net level
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      incr buffers
      set depth [expr {max($depth, $level + 1)}]
      lappend nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] [expr {$level + 1}]]
    } else {
      lappend loads $pin
    }
  }
}

# DELAYS
# Delay is the arrival at the load less the arrival at the port, late against
# late and early against early, both edges.
proc arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9} { lappend times $value }
  }
  return $times
}
set port_late [arrival $port max]
set port_early [arrival $port min]
if {[llength $port_late] != 2 || [llength $port_early] != 2} {
  puts "FAIL: $enable_port has no arrival at $corner"
  exit 1
}
set port_late [tcl::mathfunc::min {*}$port_late]
set port_early [tcl::mathfunc::max {*}$port_early]

set kinds {}
set failures 0
foreach pin $loads {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match SDFH* $master] && $name eq "SE"} {
    set kind "scan flop SE"
  } elseif {[string match ICG* $master] && $name eq "SE"} {
    set kind "clock gate SE"
  } else {
    puts "FAIL: load [get_full_name $pin] ($master) is not a scan enable pin"
    incr failures
    continue
  }
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {![llength $late] || ![llength $early]} {
    puts "FAIL: no arrival at [get_full_name $pin]"
    incr failures
    continue
  }
  set longest [expr {[tcl::mathfunc::max {*}$late] - $port_late}]
  set shortest [expr {[tcl::mathfunc::min {*}$early] - $port_early}]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  foreach group [list $kind all] {
    if {![dict exists $kinds $group]} {
      dict set kinds $group [list 0 $shortest $longest $setup $hold]
    }
    lassign [dict get $kinds $group] count low high worst_setup worst_hold
    dict set kinds $group [list [incr count] [expr {min($low, $shortest)}] [expr {max($high, $longest)}] \
      [expr {min($worst_setup, $setup)}] [expr {min($worst_hold, $hold)}]]
  }
}

# REPORT
puts "$enable_port $corner: $buffers buffers and inverters, up to $depth in series, [llength $loads] loads, mode $::env(MODE)"
puts [format "%-14s %6s %8s %8s %10s %10s" load count min_ps max_ps setup_ps hold_ps]
foreach kind [list "scan flop SE" "clock gate SE" all] {
  if {![dict exists $kinds $kind]} continue
  lassign [dict get $kinds $kind] count low high worst_setup worst_hold
  puts [format "%-14s %6d %8.1f %8.1f %10.1f %10.1f" $kind $count $low $high $worst_setup $worst_hold]
}
if {![dict exists $kinds "scan flop SE"] || ![dict exists $kinds "clock gate SE"]} {
  puts "FAIL: no scan flop or no clock gate among the loads of $enable_port"
  incr failures
}
exit [expr {$failures > 0}]

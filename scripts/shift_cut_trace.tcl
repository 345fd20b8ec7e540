source flow/views.tcl
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design vsc_top
set mode $::env(MODE)
set clocks {core_clk ring_clk tck}
set top [sta::top_instance]
set started [clock seconds]
set passed 0
set failed 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $::mode $text"
    incr ::passed
  } else {
    puts "FAIL $::mode $text"
    incr ::failed
  }
}

proc name_of {object} { string map {\\ {}} [get_full_name $object] }

set cell_of [dict create]
foreach cell [get_cells *] {
  dict set cell_of [name_of $cell] $cell
}

# FLOP TABLE
# The flops of kind plain in the table of scripts/scan_flop_table.tcl, by clock
set listed [dict create]
set scan_flops [dict create]
set file [open $::env(FLOP_TABLE)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string match instance\t* $line]} continue
  lassign [split $line \t] name master kind clock
  if {$kind eq "plain"} { dict set listed $name $clock }
  if {$kind eq "scan"} { dict lappend scan_flops $clock $name }
}
close $file

# BAD INPUT
# An XOR of one TAP register into the SI net of one core scan flop, which the
# trace must report.
if {[info exists ::env(SHIFT_CUT_BAD)] && $::env(SHIFT_CUT_BAD) ne ""} {
  set source ""
  foreach name [lsort [dict keys $listed]] {
    if {[string match u_tap.* $name] && ![string match *sync* $name] && ![string match *_link.* $name]} {
      set source [dict get $cell_of $name]
      break
    }
  }
  set flop [dict get $cell_of [lindex [dict get $scan_flops core_clk] 0]]
  set scan_input [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
  set output [get_pins -of_objects $source -filter "direction == output"]
  set shift_net [get_nets -of_objects $scan_input]
  make_instance shift_cut_bad XOR2xp5_ASAP7_75t_R
  # The new net is used by handle, since the database may rename it.
  set bad_net [make_net shift_cut_bad_si]
  disconnect_pin $shift_net $scan_input
  connect_pin $shift_net shift_cut_bad/A
  connect_pin [get_nets -of_objects $output] shift_cut_bad/B
  connect_pin $bad_net shift_cut_bad/Y
  connect_pin $bad_net $scan_input
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $scan_input] -filter "direction == output"]
  if {[lmap pin $drivers { name_of $pin }] ne "shift_cut_bad/Y"} {
    puts "FAIL $mode bad input not made: [name_of $scan_input] is driven by [lmap pin $drivers { name_of $pin }]"
    exit 1
  }
  puts "bad input: [name_of $output] XOR [name_of $shift_net] into [name_of $scan_input]"
}

# MODE CONSTANTS
# The mode leaves scan_en free for the clock gate's arcs, and the tester holds
# it high through a shift, as it does the three resets.
read_sdc constraints/$mode.sdc
set_case_analysis 1 [get_ports {scan_en core_rst_n ring_rst_n trst_n}]
set constants {}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
  set value [sta::pin_case_logic_value [$top find_pin $port]]
  if {$value ne "X"} { lappend constants $port=$value }
}
puts "constants $mode: [join $constants {, }]"

# FLOPS UNDER THE CUT
# The D pins of every edge-triggered flop of each clock, as in
# constraints/shift_skew.sdc, less the scan flops
set cut [dict create]
foreach clock $clocks {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {![llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]]} continue
    if {[string match SDF* [get_property $cell ref_name]]} continue
    dict set cut [name_of $cell] $clock
  }
}

proc flop_kind {name} {
  if {[string match *reset_sync.stages* $name]} { return "reset synchronizer" }
  if {[string match *.first_stage* $name]} { return "synchronizer first stage" }
  if {[string match *.later_stages* $name]} { return "synchronizer later stage" }
  if {[string match u_tap.* $name]} { return "TAP register" }
  return other
}

set kinds [dict create]
dict for {name clock} $cut {
  dict incr kinds [list $clock [flop_kind $name]]
}
foreach key [lsort [dict keys $kinds]] {
  lassign $key clock kind
  puts [format "flops %-9s %-25s %4d" $clock $kind [dict get $kinds $key]]
}
set differ {}
foreach name [lsort [dict keys $cut]] {
  set clock [dict get $cut $name]
  if {![dict exists $listed $name]} {
    lappend differ "$name ($clock) under the cut, not plain in the table"
  } elseif {[dict get $listed $name] ne $clock} {
    lappend differ "$name under the cut on $clock, [dict get $listed $name] in the table"
  }
}
foreach name [lsort [dict keys $listed]] {
  if {![dict exists $cut $name]} { lappend differ "$name plain in the table, not under the cut" }
}
set counts [lmap clock $clocks { llength [lsearch -all -exact [dict values $cut] $clock] }]
check {![llength $differ] && [dict size $cut]} \
  "flop table: [dict size $cut] plain flops under the cut ([join [lmap clock $clocks count $counts { string cat "$count $clock" }] {, }]), [llength $differ] differences"
foreach line [lrange $differ 0 19] { puts "  $line" }

# CODEC MODE
# The codec's inputs in the combinational fan-out of test_mode and
# test_bypass, found without the constants, which would block the walk.
proc in_codec {pin} {
  set instance [$pin instance]
  expr {$instance ne "NULL" && [string match u_scan_codec/* [name_of $instance]]}
}

proc is_sequential {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} $master
}

set codec_mode [dict create]
foreach port {test_mode test_bypass} {
  set queue [list [lindex [[$top find_pin $port] vertices] 0]]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set edges [[lindex $queue $index] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set vertex [$edge to]
      set pin [$vertex pin]
      if {[dict exists $seen $pin] || [$edge role] ni {wire combinational}} continue
      dict set seen $pin 1
      if {[$pin is_top_level_port]} continue
      if {[in_codec $pin] && [$pin is_load]} {
        dict set codec_mode $pin $port
        continue
      }
      if {[$pin is_load] && [is_sequential [get_property [$pin instance] ref_name]]} continue
      lappend queue $vertex
    }
    $edges finish
  }
}

# TARGETS
set targets [dict create]
foreach {class master pin} {
  "scan flop SI" SDF* SI
  "scan flop SE" SDF* SE
  "clock gate ENA" ICG* ENA
  "clock gate SE" ICG* SE
  "lockup latch D" DLL* D
} {
  set cells [get_cells -quiet -filter "ref_name =~ $master" *]
  dict set targets $class [llength [get_pins -quiet -of_objects $cells -filter "lib_pin_name == $pin"]]
}
set latches [get_cells -quiet -filter "ref_name =~ DHL*" *]
dict incr targets "lockup latch D" [llength [get_pins -quiet -of_objects $latches -filter "lib_pin_name == D"]]
foreach port {test_mode test_bypass} {
  dict set targets "codec mode $port" [llength [lsearch -all -exact [dict values $codec_mode] $port]]
}
dict set targets "scan_out port" [llength [get_ports -quiet scan_out*]]
set empty {}
dict for {class count} $targets {
  if {!$count} { lappend empty $class }
}
check {![llength $empty]} \
  "targets: [join [lmap class [dict keys $targets] { string cat [dict get $targets $class] " " $class }] {, }]"

# Every enable must hold scan_en's 1 and every codec mode pin its mode's
# value, or the trace would run with the wrong constants.
set values [dict create]
foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" *] {
  dict lappend values enable [sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "lib_pin_name == SE"]]
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  dict lappend values enable [sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "lib_pin_name == SE"]]
}
dict for {pin port} $codec_mode {
  dict lappend values mode [sta::pin_sim_logic_value $pin]
}
set unknown_enables [llength [lsearch -all -not -exact [dict get $values enable] 1]]
set unknown_modes [llength [lsearch -all -exact [dict get $values mode] X]]
check {$unknown_enables == 0 && $unknown_modes == 0} \
  "constants: scan_en 1 at [expr {[llength [dict get $values enable]] - $unknown_enables}] of [llength [dict get $values enable]] SE pins, codec mode constant at [expr {[dict size $codec_mode] - $unknown_modes}] of [dict size $codec_mode] pins"

# TRACE
# From each flop's outputs through combinational cells, along the arcs that
# the timer still sees sensitized under the case analysis, to the first
# sequential pin or port.
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[string match scan_out* [name_of $pin]] ? "target scan_out port" : "output port"}]
  }
  if {[dict exists $::codec_mode $pin]} { return "target codec mode [dict get $::codec_mode $pin]" }
  set master [get_property [$pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  switch -glob -- $master {
    SDF* {
      if {$name in {SI SE}} { return "target scan flop $name" }
      return "scan flop $name"
    }
    ICG* {
      if {$name in {ENA SE}} { return "target clock gate $name" }
      return "clock gate $name"
    }
    DLL* - DHL* {
      if {$name eq "D"} { return "target lockup latch D" }
      return "latch $name"
    }
    DFF* { return "plain flop $name" }
    fake* { return "SRAM input" }
  }
  return ""
}

proc trace {cell} {
  set queue {}
  set previous [dict create]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set vertex [lindex [$pin vertices] 0]
    lappend queue $vertex
    dict set previous $vertex ""
  }
  set reached {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set edges [[lindex $queue $index] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set vertex [$edge to]
      if {[dict exists $previous $vertex]} continue
      set role [$edge role]
      if {$role eq "wire"} {
        set pin [$vertex pin]
        dict set previous $vertex [lindex $queue $index]
        set class [endpoint_class $pin]
        if {$class ne ""} {
          lappend reached [list $class $vertex]
          if {![string match "target codec*" $class]} continue
        }
        lappend queue $vertex
      } elseif {$role eq "combinational" && [$edge sim_timing_sense] ne "none"} {
        dict set previous $vertex [lindex $queue $index]
        lappend queue $vertex
      }
    }
    $edges finish
  }
  return [list $reached $previous]
}

proc path_to {vertex previous} {
  set pins {}
  while {$vertex ne ""} {
    set pins [linsert $pins 0 [name_of [$vertex pin]]]
    set vertex [dict get $previous $vertex]
  }
  return $pins
}

foreach clock $clocks {
  set reach [dict create]
  set paths {}
  set sources 0
  foreach name [lsort [dict keys $cut]] {
    if {[dict get $cut $name] ne $clock} continue
    lassign [trace [dict get $cell_of $name]] reached previous
    set hit 0
    foreach item $reached {
      lassign $item class vertex
      dict incr reach $class
      if {[string match target* $class]} {
        set hit 1
        lappend paths "$name reaches [string range $class 7 end] [name_of [$vertex pin]]: [join [path_to $vertex $previous] { -> }]"
      }
    }
    incr sources $hit
  }
  set summary {}
  foreach class [lsort [dict keys $reach]] {
    set count [dict get $reach $class]
    if {[string match target* $class]} {
      lappend summary "$count [string range $class 7 end] (target)"
    } else {
      lappend summary "$count $class"
    }
  }
  if {![llength $summary]} { set summary nothing }
  set total [lindex $counts [lsearch $clocks $clock]]
  set pins [expr {[llength $paths] == 1 ? "1 target pin" : "[llength $paths] target pins"}]
  set outcome [expr {$sources ? "$sources reaching $pins" : "none reaching a target"}]
  check {![llength $paths] && $total} "$clock: $total plain flops traced, $outcome, reached [join $summary {, }]"
  foreach line [lrange $paths 0 19] { puts "  $line" }
  if {[llength $paths] > 20} { puts "  ... [expr {[llength $paths] - 20}] more paths" }
}

puts "trace $mode: $passed checks passed and $failed failed in [expr {[clock seconds] - $started}] s"

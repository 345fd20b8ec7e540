source flow/views.tcl
source flow/settings.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
source scripts/scan_trace.tcl
set unit [expr {double([$block getDefUnits])}]
set limit 0.03                 ;# of the total wirelength

# A placed layout is measured by bounding boxes against the estimated total,
# a routed one by the length of its wires.
set measure [expr {[info exists ::env(MEASURE)] ? $::env(MEASURE) : "placement"}]
if {$measure ni {placement routed}} {
  puts "FAIL: unknown measure $measure"
  exit 1
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  list $x $y
}

proc distance {from to} {
  lassign [pin_xy $from] x0 y0
  lassign [pin_xy $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return 0 }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The centre lines of a net's wire, point to point along each path.
set decoder [odb::dbWireDecoder]
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder $::decoder
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} { incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
      set last [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return $length
}

proc net_length {net} {
  if {$::measure eq "routed"} { return [wire_length $net] }
  hpwl $net
}

# TOTAL
# On a routed layout every signal net with two pins or more must have a wire.
set total 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$measure eq "routed" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
  incr total [net_length $net]
}
if {[llength $unrouted] || $total == 0} {
  puts "FAIL: [llength $unrouted] signal nets without wires ([lrange $unrouted 0 4]), total $total"
  exit 1
}

# CHAINS
# The measure is only taken on complete chains: each one starts at a codec
# pin and ends at one, and together they hold every scan flop.
set failed 0
proc fail {message} {
  puts "FAIL: $message"
  set ::failed 1
}

set codec u_scan_codec
proc in_codec {inst} { string match $::codec/* [$inst getName] }

proc net_tree {net} {
  set nets [list $net]
  set loads {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![in_codec $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [net_tree $output] more_nets more_loads more_ports
      lappend nets {*}$more_nets
      lappend loads {*}$more_loads
      lappend ports {*}$more_ports
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
  }
  list $nets $loads $ports
}

# A chain head is driven by a codec gate or, where the codec has no gate
# of its own for it, straight from a scan_in port, through buffers.
proc from_codec {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[in_codec $driver]} { return 1 }
    if {![is_buffer $driver]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set chains [trace_chains]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr scan_flops }
}
set traced 0
foreach chain $chains {
  incr traced [dict get $chain length]
  set head [[$block findInst [dict get $chain head]] findITerm SI]
  if {![from_codec [$head getNet]]} { fail "chain at [dict get $chain head] is not driven from the codec" }
  set tail [[$block findInst [dict get $chain tail]] findITerm QN]
  set to_codec 0
  foreach load [lindex [net_tree [$tail getNet]] 1] {
    if {[in_codec [$load getInst]]} { set to_codec 1 }
  }
  if {!$to_codec} { fail "chain ending at [dict get $chain tail] does not reach the codec" }
}
if {[llength $chains] != $scan_chains} { fail "[llength $chains] chains traced, $scan_chains expected" }
if {$traced != $scan_flops} { fail "$traced of $scan_flops scan flops on the chains" }

# SCAN PATH
# The path runs from the scan_in ports through the codec and the chains to the
# scan_out ports. It is followed forward from each driver, through buffers and
# inverters, to its loads. A driver whose loads are all on the path counts its
# nets whole. A driver that also feeds logic (a scan flop's QN) counts only the
# distance from its pin to each load on the path.
proc on_path {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  expr {([is_scan_flop $inst] && $pin eq "SI") || ([is_lockup $inst] && $pin eq "D") || [in_codec $inst]}
}

set drivers {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { lappend drivers [$bterm getNet] }
}
foreach chain $chains {
  foreach link [dict get $chain links] { lappend drivers [[lindex $link 0] getNet] }
  lappend drivers [[[$block findInst [dict get $chain tail]] findITerm QN] getNet]
}

array set length {chain 0 codec 0}
set shared_links 0
set shared_length 0
set whole_nets 0
set seen {}
for {set index 0} {$index < [llength $drivers]} {incr index} {
  set net [lindex $drivers $index]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  lassign [net_tree $net] nets loads ports
  set path_loads {}
  set only_path 1
  foreach load $loads {
    if {[on_path $load]} { lappend path_loads $load } else { set only_path 0 }
  }
  foreach port $ports {
    if {![string match scan_out* [$port getName]]} { set only_path 0 }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set kind codec
  if {$driver ne "" && ![in_codec [$driver getInst]]} { set kind chain }
  foreach load $path_loads {
    if {![in_codec [$load getInst]]} { set kind chain }
  }
  if {$only_path || $driver eq ""} {
    foreach part $nets { incr length($kind) [net_length $part] }
    incr whole_nets
  } else {
    foreach load $path_loads {
      incr length($kind) [distance $driver $load]
      incr shared_links
      incr shared_length [distance $driver $load]
    }
  }

  # Codec gates lead the path on to their outputs.
  foreach load $path_loads {
    set inst [$load getInst]
    if {![in_codec $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend drivers [$iterm getNet] }
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable 0
foreach net [lindex [net_tree $scan_enable] 0] { incr enable [net_length $net] }

set scan [expr {$length(chain) + $length(codec)}]
set share [expr {$scan / double($total)}]
puts [format "scan wirelength, %s: total %.0f um, scan path %.0f um (chains %.0f, codec and ports %.0f), share %.2f%% (limit %.0f%%)" \
  $measure [expr {$total / $unit}] [expr {$scan / $unit}] [expr {$length(chain) / $unit}] [expr {$length(codec) / $unit}] \
  [expr {100 * $share}] [expr {100 * $limit}]]
puts [format "links: %d chains, %d scan flops, %d nets whole, %d links on logic nets at %.2f um each" \
  [llength $chains] $traced $whole_nets $shared_links [expr {$shared_links ? $shared_length / $unit / $shared_links : 0}]]
puts [format "scan enable tree, not counted: %.0f um" [expr {$enable / $unit}]]
exit [expr {$failed || $share > $limit}]

source flow/views.tcl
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

# The nets behind a driver, through buffers and inverters, and their last loads.
proc net_tree {net} {
  set nets [list $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lassign [net_tree [[$inst findITerm Y] getNet]] more_nets more_loads
      set nets [concat $nets $more_nets]
      set loads [concat $loads $more_loads]
    } else {
      lappend loads $iterm
    }
  }
  list $nets $loads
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

# SCAN LINKS
# Nets that serve only the scan path count whole. A link on a net that logic
# shares counts as the distance from its driver to the SI pin.
set chains [trace_chains]
set links {}
foreach chain $chains {
  set head [$block findInst [dict get $chain head]]
  set head_si [$head findITerm SI]
  foreach iterm [[$head_si getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend links [list $iterm $head_si] }
  }
  set links [concat $links [dict get $chain links]]
}

# The codec is the one module that stays a level of hierarchy.
set codec ""
foreach inst [$block getInsts] {
  if {[string first / [$inst getName]] > 0} {
    set codec [file dirname [$inst getName]]
    break
  }
}

proc scan_pin {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  expr {([is_scan_flop $inst] && $pin eq "SI") || ([is_lockup $inst] && $pin eq "D") || [string match $::codec/* [$inst getName]]}
}

set whole 0
set on_logic 0
set logic_links 0
set counted {}
foreach chain $chains {
  set tail [[$block findInst [dict get $chain tail]] findITerm QN]
  lassign [net_tree [$tail getNet]] nets loads
  foreach load $loads {
    if {[string match $codec/* [[$load getInst] getName]]} { lappend links [list $tail $load] }
  }
}
foreach link $links {
  lassign $link driver load
  lassign [net_tree [$driver getNet]] nets loads
  set only_scan 1
  foreach other $loads {
    if {![scan_pin $other]} { set only_scan 0 }
  }
  if {$only_scan} {
    foreach net $nets {
      if {[dict exists $counted [$net getId]]} continue
      dict set counted [$net getId] 1
      incr whole [net_length $net]
    }
  } else {
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $load] x1 y1
    incr on_logic [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr logic_links
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable 0
if {$scan_enable ne "NULL"} {
  foreach net [lindex [net_tree $scan_enable] 0] { incr enable [net_length $net] }
}

set share [expr {($whole + $on_logic) / double($total)}]
puts [format "scan wirelength, %s: total %.0f um, scan-only nets %.0f um, links on logic nets %.0f um, share %.2f%% (limit %.0f%%)" \
  $measure [expr {$total / $unit}] [expr {$whole / $unit}] [expr {$on_logic / $unit}] [expr {100 * $share}] [expr {100 * $limit}]]
puts [format "scan enable tree, not counted: %.0f um" [expr {$enable / $unit}]]
puts [format "links: %d in %d chains, %d on logic nets at %.2f um each" [llength $links] [llength $chains] $logic_links \
  [expr {$logic_links ? $on_logic / $unit / $logic_links : 0}]]
if {[llength $chains] == 0} { puts "FAIL: no scan chain found" }
exit [expr {$share > $limit || [llength $chains] == 0}]

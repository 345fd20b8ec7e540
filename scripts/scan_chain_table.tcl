source flow/views.tcl
source flow/clock_root.tcl

read_verilog $::env(NETLIST)
link_design vsc_top
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc master_of {inst} { [$inst getMaster] getName }
proc name_of {inst} { string map {\\ {}} [$inst getName] }
proc is_scan_flop {inst} { string match SDF* [master_of $inst] }
proc is_latch {inst} { regexp {^D[HL]Lx} [master_of $inst] }
proc is_sequential {inst} { expr {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [master_of $inst]] || [[$inst getMaster] isBlock]} }

# Buffers, delay cells and inverters, with the inversion of each
proc link_cell {inst} {
  if {[regexp {^(BUF|HB)} [master_of $inst]]} { return 0 }
  if {[regexp {^(INV|CKINV)} [master_of $inst]]} { return 1 }
  return -1
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# SCAN LOADS
# Every SI pin or lockup latch D pin that a net reaches through link cells,
# with the number of inverters on the way.
proc scan_loads {net {inversions 0}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list $inst $inversions]
    } elseif {[is_latch $inst] && $pin eq "D"} {
      lappend found [list $inst $inversions]
    } elseif {[set invert [link_cell $inst]] >= 0} {
      set found [concat $found [scan_loads [[output_iterm $inst] getNet] [expr {$inversions + $invert}]]]
    }
  }
  return $found
}

# The scan element that drives an SI net through link cells, or "" for the codec
proc scan_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] || [is_latch $inst]} { return $inst }
    if {[link_cell $inst] < 0} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# COMBINATIONAL CONE
# Ports and flops behind a net, through any gates. The codec is a few levels
# deep, so the depth limit only stops a walk into functional logic. Buffers
# and inverters do not count towards it, because a hold delay chain in front
# of the codec is many cells long.
proc cone {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 24} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
  }
  set driver [driver_of $net]
  if {$driver eq ""} { return $found }
  set inst [$driver getInst]
  if {[is_sequential $inst]} { return [concat $found [list [$inst getName]]] }
  foreach iterm [$inst getITerms] {
    set next [expr {[link_cell $inst] < 0 ? $depth + 1 : $depth}]
    if {[$iterm isInputSignal]} { set found [concat $found [cone [$iterm getNet] $next]] }
  }
  return [lsort -unique $found]
}

# CHAINS
set scan_flops 0
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr scan_flops
  if {[scan_driver [[$inst findITerm SI] getNet]] eq ""} { lappend heads $inst }
}

set chains {}
set visited [dict create]
foreach head $heads {
  set flops {}
  set lockups {}
  set domains {}
  set inverters 0
  set latched 0
  set current $head
  while {1} {
    if {[dict exists $visited [$current getName]]} {
      fail "[$current getName] is reached twice"
      break
    }
    dict set visited [$current getName] 1
    set domain [clock_root [[$current findITerm CLK] getNet]]
    if {[is_latch $current]} {
      lappend lockups [list [name_of $current] [llength $flops] $domain]
      set latched 1
      set out [$current findITerm Q]
    } else {
      if {[llength $domains] && [lindex $domains end] ne $domain && !$latched} {
        fail "[name_of $current] follows a [lindex $domains end] flop without a lockup latch"
      }
      lappend flops [name_of $current]
      if {[lindex $domains end] ne $domain} { lappend domains $domain }
      set latched 0
      set out [$current findITerm QN]
    }
    set loads [scan_loads [$out getNet]]
    if {[llength $loads] > 1} { fail "[$current getName] drives [llength $loads] scan inputs" }
    if {![llength $loads]} break
    lassign [lindex $loads 0] current inversions
    incr inverters $inversions
  }
  if {[string match *first_stage* [name_of $current]]} { fail "a chain ends on the synchronizer stage [name_of $current]" }
  lappend chains [dict create head $head tail $current flops $flops lockups $lockups domains $domains \
    inverters $inverters tail_net [[$current findITerm QN] getNet] head_net [[$head findITerm SI] getNet]]
}

if {[llength $chains] != 32} { fail "[llength $chains] chains traced, 32 expected" }
if {[dict size $visited] - [llength [concat {*}[lmap chain $chains { dict get $chain lockups }]]] != $scan_flops} {
  fail "$scan_flops scan flops, [dict size $visited] on chains"
}

# CODEC ORDER
# The compactor port is the scan output whose cone holds the chain's tail.
# In bypass the head of chain 8j+i+1 is fed from the tail of chain 8j+i, so
# the head's cone holds its predecessor's tail.
set tail_chain {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  dict set tail_chain [[dict get [lindex $chains $index] tail] getName] $index
}
set port_of {}
for {set port 0} {$port < 4} {incr port} {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  foreach name [cone [$bterm getNet]] {
    if {[dict exists $tail_chain $name]} { dict lappend port_of [dict get $tail_chain $name] $port }
  }
}
set predecessor {}
set head_inputs {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set inputs {}
  foreach name [cone [dict get [lindex $chains $index] head_net]] {
    if {[dict exists $tail_chain $name]} {
      if {[dict exists $predecessor $index]} { fail "chain head $index has two tails in its cone" }
      dict set predecessor $index [dict get $tail_chain $name]
    } elseif {[string match scan_in* $name]} {
      lappend inputs $name
    }
  }
  dict set head_inputs $index $inputs
}

set number_of {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  if {![dict exists $port_of $index] || [llength [dict get $port_of $index]] != 1} {
    fail "chain with head [[dict get [lindex $chains $index] head] getName] reaches scan outputs {[expr {[dict exists $port_of $index] ? [dict get $port_of $index] : {}}]}"
    continue
  }
  if {[dict exists $predecessor $index]} continue
  set port [dict get $port_of $index]
  set position 0
  set member $index
  while {1} {
    dict set number_of $member [expr {8 * $port + $position}]
    set next ""
    dict for {successor previous} $predecessor {
      if {$previous == $member} { set next $successor }
    }
    if {$next eq ""} break
    if {[dict get $port_of $next] != $port} { fail "bypass joins chains of scan outputs $port and [dict get $port_of $next]" }
    set member $next
    incr position
  }
  if {$position != 7} { fail "bypass chain of scan_out\[$port\] joins [expr {$position + 1}] chains" }
}

# FLOW CHAIN LIST
# The order handed to the test team must be the order in the netlist.
set listed {}
if {[file exists $::env(CHAIN_LIST)]} {
  set file [open $::env(CHAIN_LIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) flop (\S+)} $line -> number name]} { dict lappend listed $number [string map {\\ {}} $name] }
  }
  close $file
} else {
  fail "no chain list $::env(CHAIN_LIST)"
}

if {[llength [lsort -unique [dict values $number_of]]] != [dict size $number_of]} { fail "two chains take one codec number" }

# TABLES
set table [open $out_dir/chains.txt w]
set document [open $out_dir/chains.rst w]
puts $document "Generated by ``scripts/scan_chain_table.tcl`` (``make scan-shift``) from ``[file tail $::env(NETLIST)]``."
puts $document "\n.. list-table::\n   :header-rows: 1\n   :widths: 6 6 8 22 8 25 25\n"
foreach heading {Chain Output Length Clocks Latches "First flop (scan-in side)" "Last flop (scan-out side)"} {
  puts $document "   [expr {$heading eq "Chain" ? "* -" : "  -"}] $heading"
}
set memory [open $out_dir/chains.mem w]
set tails [open $out_dir/scan_tails.svh w]
puts $table "# Generated by scripts/scan_chain_table.tcl from $::env(NETLIST)"
puts $table [format "%-5s %-4s %-6s %-6s %-20s %-7s %-40s %s" chain port length parity domains latches "head inputs" "head / tail"]
dict for {index number} [lsort -stride 2 -index 1 -integer $number_of] {
  set chain [lindex $chains $index]
  set flops [dict get $chain flops]
  set length [llength $flops]
  set parity [expr {($length + [dict get $chain inverters]) % 2}]
  set latches [lmap lockup [dict get $chain lockups] { lindex $lockup 0 }]
  puts $table [format "%-5d %-4d %-6d %-6d %-20s %-7d %-40s %s" $number [expr {$number / 8}] $length $parity \
    [join [dict get $chain domains] ">"] [llength $latches] [join [lsort [dict get $head_inputs $index]] ","] \
    "[lindex $flops 0] / [lindex $flops end]"]
  foreach lockup [dict get $chain lockups] {
    lassign $lockup name position domain
    puts $table "      lockup $name after flop $position, clocked by $domain"
  }
  set cells [list $number "``scan_out\[[expr {$number / 8}]\]``" $length [join [dict get $chain domains] " to "] \
    [llength $latches] "``[lindex $flops 0]``" "``[lindex $flops end]``"]
  for {set column 0} {$column < [llength $cells]} {incr column} {
    puts $document "   [expr {$column == 0 ? "* -" : "  -"}] [lindex $cells $column]"
  }
  puts $memory "$number $length $parity"
  set net [string map {\\ {}} [[dict get $chain tail_net] getName]]
  if {[regexp {[^A-Za-z0-9_]} $net]} { set net "\\$net " }
  puts $tails "assign chain_tail\[$number\] = u_dut.$net;"

  if {![dict exists $listed $number]} {
    fail "chain $number is not in the flow's chain list"
  } elseif {[dict get $listed $number] ne $flops} {
    set listed_flops [dict get $listed $number]
    for {set i 0} {$i < max([llength $flops], [llength $listed_flops])} {incr i} {
      if {[lindex $flops $i] ne [lindex $listed_flops $i]} break
    }
    fail "chain $number differs from the flow's chain list at flop $i: [lindex $flops $i] in the netlist, [lindex $listed_flops $i] in the list"
  }
}
close $table
close $document
close $memory
close $tails

set lengths [lmap chain $chains { llength [dict get $chain flops] }]
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 4} {
  fail "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] are not balanced within 4 flops"
}
puts [format "chains: %d traced, %d scan flops, lengths %d to %d, %d lockup latches" [llength $chains] $scan_flops \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength [concat {*}[lmap chain $chains { dict get $chain lockups }]]]]
if {[dict size $number_of] != 32} { fail "[dict size $number_of] chains placed in the codec order, 32 expected" }
exit [expr {$failures > 0}]

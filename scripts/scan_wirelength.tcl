source flow/views.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
source scripts/scan_trace.tcl
set unit [expr {double([$block getDefUnits])}]
set limit 0.03                 ;# of the estimated wirelength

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
set total 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  incr total [hpwl $net]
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
      incr whole [hpwl $net]
    }
  } else {
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $load] x1 y1
    incr on_logic [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable 0
if {$scan_enable ne "NULL"} {
  foreach net [lindex [net_tree $scan_enable] 0] { incr enable [hpwl $net] }
}

set share [expr {($whole + $on_logic) / double($total)}]
puts [format "scan wirelength: total %.0f um, scan-only nets %.0f um, links on logic nets %.0f um, share %.2f%% (limit %.0f%%)" \
  [expr {$total / $unit}] [expr {$whole / $unit}] [expr {$on_logic / $unit}] [expr {100 * $share}] [expr {100 * $limit}]]
puts [format "scan enable tree, not counted: %.0f um" [expr {$enable / $unit}]]
puts "links: [llength $links] in [llength $chains] chains"
exit [expr {$share > $limit || [llength $chains] == 0}]

source flow/stage.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
load_stage $stage
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# ROUTER DRC
# The final stage asks the router for a check of the whole layout.
set report $flow_dir/reports/$stage.drc.rpt
if {![file exists $report]} {
  result 0 "no router check report $report"
} else {
  set file [open $report]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    result 0 "router check report $report not understood"
  } else {
    result [expr {$violations == 0}] "router DRC violations: $violations"
  }
}

# UNROUTED NETS
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
result [expr {[llength $unrouted] == 0}] "unrouted nets: [llength $unrouted] [lrange $unrouted 0 4]"

# SUPPLY PINS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $floating] == 0}] "supply pins off their net: [llength $floating] [lrange $floating 0 4]"

# MACROS
# Inside the core, on the row grid, and clear of each other.
set core [$block getCoreArea]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend illegal "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [expr {[llength $boxes] == 20 && [llength $illegal] == 0}] "macros: [llength $boxes], illegal: [llength $illegal] [lrange $illegal 0 2]"

# SLVT SHARE
# Of the standard cells that carry logic or buffer a signal or clock; fill,
# tap and decap cells are left out. The target is at most 35%.
set slvt_share_limit 35
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {$logic == 0} {
  result 0 "SLVT share: no standard cells"
} else {
  set share [expr {100.0 * $slvt / $logic}]
  result [expr {$share <= $slvt_share_limit}] [format "SLVT share: %.1f%% of %d cells (limit %s%%)" $share $logic $slvt_share_limit]
}

# SLACK
# Extracted parasitics, both corners, the layout's own constraints. Each
# sign-off mode's constraints are read on the final netlist by make
# modes-final.
read_spef $flow_dir/$stage.spef
foreach corner {slow fast} {
  foreach side {max min} name {setup hold} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      result 0 "$corner $name: no path"
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    result [expr {$slack >= 0}] [format "%s %s worst slack %.1f ps, %s" $corner $name $slack [get_full_name [$path endpoint]]]
  }
}

puts "route check: $failures failures"
exit [expr {$failures > 0}]

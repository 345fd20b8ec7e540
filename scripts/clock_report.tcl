source flow/views.tcl
source flow/libraries.tcl
source flow/settings.tcl
read_def $::env(DEF)

# BUILT TREES
# A clock port that still drives register or macro pins itself has no tree.
set block [ord::get_db_block]
set failures 0
dict for {clock target} $clock_targets {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: no clock port $clock"
    incr failures
    continue
  }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  if {$direct} {
    puts "FAIL: $clock drives $direct pins without a tree"
    incr failures
  }
}
if {$failures} {
  puts "clock report: $failures failures"
  exit 1
}

# TIMING VIEW
# The tree is judged on its own delays, so the on-chip variation derates of
# the constraints are taken off again after they are read.
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Earliest and latest rising arrival at the clock's register pins, read from
# the latency report of one corner.
proc latency_range {clock corner} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -scenes $corner -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "clock report: no latency for $clock at $corner in: $text"
}

# SKEW AND INSERTION DELAY
puts [format "%-9s %-5s %9s %9s %7s %7s %7s  %s" clock corner early_ps late_ps skew_ps target insert result]
dict for {clock target} $clock_targets {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "FAIL: clock $clock is not in the constraints"
    incr failures
    continue
  }
  foreach corner {slow fast} {
    lassign [latency_range $clock $corner] early late
    set skew [expr {$late - $early}]
    set ok [expr {$skew <= [dict get $target skew] && $late <= [dict get $target insertion] && $early > 0}]
    if {!$ok} { incr failures }
    puts [format "%-9s %-5s %9.1f %9.1f %7.1f %7s %7s  %s" $clock $corner $early $late $skew \
      [dict get $target skew] [dict get $target insertion] [expr {$ok ? "pass" : "FAIL"}]]
  }
}
puts "clock report: $failures failures"
if {$failures} { exit 1 }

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
# One corner a session, named by VIEW_CORNER.
if {[dict size $corner_process] != 1} { error "clock report: set VIEW_CORNER to one corner" }
set corner [lindex [dict keys $corner_process] 0]
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# PAIR SKEW
# The timer's worst launch and capture pair of each clock, with the
# constraints' derates and the common path's pessimism removed, on both
# sides. Uncertainty is left out, and so are the enable checks of the clock
# gates, which sit above their own registers in the tree: their enable pins
# are disconnected in this session, which writes nothing back. The hold side's
# skew line subtracts the pessimism instead of crediting it, so both sides
# are worked out again from the latencies and the pessimism that it lists.
set_clock_uncertainty 0 [all_clocks]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach pin {ENA SE} { [$inst findITerm $pin] disconnect }
}

proc pair_skews {side} {
  sta::redirect_string_begin
  report_clock_skew -$side -scenes $::corner -digits 2
  set text [sta::redirect_string_end]
  set pairs {}
  set clock ""
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$} $line]} continue
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set entry [dict create]
      continue
    }
    if {$clock eq ""} { error "clock report: no clock before '$line'" }
    if {[regexp {^\s*(-?[\d.]+) source latency (\S+) [\^v]$} $line -> value pin]} {
      dict set entry source $value
      dict set entry launch $pin
    } elseif {[regexp {^\s*(-?[\d.]+) target latency (\S+) [\^v]$} $line -> value pin]} {
      dict set entry target [expr {-$value}]
      dict set entry capture $pin
    } elseif {[regexp {^\s*(-?[\d.]+) clock uncertainty$} $line -> value]} {
      if {$value != 0} { error "clock report: uncertainty $value for $clock" }
    } elseif {[regexp {^\s*(-?[\d.]+) CRPR$} $line -> value]} {
      dict set entry crpr [expr {abs($value)}]
    } elseif {[regexp "^\\s*(-?\[\\d.\]+) $side skew$" $line -> value]} {
      foreach key {source target crpr launch capture} {
        if {![dict exists $entry $key]} { error "clock report: no $key for $clock in: $text" }
      }
      dict with entry {
        if {abs($source - $target - $crpr - $value) > 0.05} { error "clock report: $side skew $value of $clock does not add up" }
        set skew [expr {$side eq "setup" ? $source - $target - $crpr : $target - $source - $crpr}]
      }
      dict set pairs $clock [list $skew [dict get $entry launch] [dict get $entry capture]]
      set clock ""
    } else {
      error "clock report: unparsed line '$line'"
    }
  }
  return $pairs
}
set setup_pairs [pair_skews setup]
set hold_pairs [pair_skews hold]

# SPREAD
# Every register and macro clock pin of the clock, at this corner, with the
# derates off. The timer's early and late arrivals at one pin differ even
# then, by up to 24 ps at SS, so the late arrival stands for every pin. A pin
# behind an odd number of inverters is clocked by the falling edge at the
# port, so its latency counts from there.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source flow/clock_root.tcl

puts [format "%-9s %-5s %8s %8s %9s %7s %9s %8s  %s" clock corner early_ps late_ps spread_ps target insert_ps pair_ps result]
dict for {clock target} $clock_targets {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "FAIL: clock $clock is not in the constraints"
    incr failures
    continue
  }
  set early ""
  set late ""
  set fall_edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "clock report: no arrival at [get_full_name $pin]" }
    set name [get_full_name $pin]
    set cut [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]] }
    if {$inst eq "NULL"} { error "clock report: no instance for $name" }
    set root [clock_root [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]]
    if {$root eq "$clock~"} {
      set arrival [expr {$arrival - $fall_edge}]
    } elseif {$root ne $clock} {
      error "clock report: $name of $clock traces back to $root"
    }
    if {$early eq "" || $arrival < $early} { set early $arrival; set early_pin [get_full_name $pin] }
    if {$late eq "" || $arrival > $late} { set late $arrival; set late_pin [get_full_name $pin] }
  }
  if {$early eq ""} {
    puts "FAIL: clock $clock reaches no register"
    incr failures
    continue
  }
  foreach side {setup hold} {
    if {![dict exists [set ${side}_pairs] $clock]} { error "clock report: no $side pair for $clock" }
  }
  lassign [dict get $setup_pairs $clock] pair launch capture
  lassign [dict get $hold_pairs $clock] hold_pair hold_launch hold_capture
  if {$hold_pair > $pair} { lassign [list $hold_pair $hold_launch $hold_capture] pair launch capture }
  set spread [expr {$late - $early}]
  set ok [expr {$spread <= [dict get $target skew] && $late <= [dict get $target insertion] && $early > 0}]
  if {!$ok} { incr failures }
  puts [format "%-9s %-5s %8.1f %8.1f %9.1f %7s %9s %8.1f  %s" $clock $corner $early $late $spread \
    [dict get $target skew] [dict get $target insertion] $pair [expr {$ok ? "pass" : "FAIL"}]]
  puts [format "%-9s %-5s early end %s, late end %s" $clock $corner $early_pin $late_pin]
  puts [format "%-9s %-5s worst pair %s to %s" $clock $corner $launch $capture]
}
puts "clock report: $failures failures at $corner"
if {$failures} { exit 1 }

source flow/stage.tcl
load_stage 6_final
set ::clock_tree_built 1
read_spef $flow_dir/6_final.spef

# SHIFT_AS_RELEASED reads the shift modes as release 1.2 had them, without
# their skew constraints, as a bad input.
if {[info exists ::env(SHIFT_AS_RELEASED)] && $::env(SHIFT_AS_RELEASED)} {
  set ::shift_as_released 1
}
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)
set clocks {core_clk ring_clk tck}
set probe_ps 1000.0
set ceiling_ps 9000.0
set target_ps $::env(SKEW_TARGET_PS)

# Worst path between two clocks, either way, setup and hold side
proc worst_between {first second} {
  set worst ""
  set worst_slack 1e30
  foreach {from to} [list $first $second $second $first] {
    foreach side {min max} {
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$slack < $worst_slack} {
          set worst_slack $slack
          set check [expr {$side eq "min" ? "hold" : "setup"}]
          set worst [list $slack $from $to $check [get_full_name [get_property $path_end endpoint]]]
        }
      }
    }
  }
  return $worst
}

proc skew_clock {clock latency} {
  set_clock_latency -source $latency [get_clocks $clock]
}

# BASELINE
puts "skew $::env(MODE) $corner"
set pairs 0
foreach first $clocks {
  foreach second $clocks {
    if {$first >= $second} continue
    set worst [worst_between $first $second]
    if {[llength $worst]} {
      incr pairs
      puts [format "baseline %-9s %-9s %8.1f ps  %s to %s %s at %s" $first $second {*}$worst]
    }
  }
}
if {!$pairs} {
  puts "FAIL: no path between clocks in $::env(MODE)"
  exit 1
}

# TOLERANCE
# Each clock in turn is made late, then early, by a source latency. Its
# paths to each other clock shift by that latency, so the largest skew is
# found from the worst slack at the probe, then checked at that skew and
# stepped on until the worst slack is within 0.1 ps of zero.
puts [format "%-9s %-7s %-9s %10s  %s" clock way other max_ps "limited by"]
set results {}
foreach clock $clocks {
  foreach way {late early} {
    set sign [expr {$way eq "late" ? 1 : -1}]
    foreach other $clocks {
      if {$other eq $clock} continue
      skew_clock $clock [expr {$sign * $probe_ps}]
      set worst [worst_between $clock $other]
      if {![llength $worst]} {
        skew_clock $clock 0
        continue
      }
      set skew [expr {$probe_ps + [lindex $worst 0]}]
      set settled 0
      for {set step 0} {$step < 6} {incr step} {
        if {$skew >= $ceiling_ps} {
          set skew $ceiling_ps
          skew_clock $clock [expr {$sign * $skew}]
          set worst [worst_between $clock $other]
          set settled [expr {[lindex $worst 0] >= 0}]
          break
        }
        if {$skew < 0} { set skew 0.0 }
        skew_clock $clock [expr {$sign * $skew}]
        set worst [worst_between $clock $other]
        set slack [lindex $worst 0]
        if {$slack >= 0 && $slack < 0.1} {
          set settled 1
          break
        }
        set skew [expr {$skew + $slack}]
      }
      skew_clock $clock 0
      set text [expr {$skew >= $ceiling_ps ? [format ">= %.0f" $ceiling_ps] : [format %.1f $skew]}]
      if {!$settled} {
        puts "FAIL: $clock $way of $other did not settle (worst [format %.1f [lindex $worst 0]] ps at [format %.1f $skew] ps)"
      }
      puts [format "%-9s %-7s %-9s %10s  %s to %s %s at %s (%.1f ps)" $clock $way $other $text \
              {*}[lrange $worst 1 end] [lindex $worst 0]]
      lappend results [list $clock $way $other $skew $settled]
    }
  }
}

# TARGET
# A pin late against another is the other early against it, so each ordered
# pair is timed twice, and both must reach the target.
foreach result $results {
  lassign $result clock way other skew settled
  set verdict [expr {$settled && $skew >= $target_ps ? "PASS" : "FAIL"}]
  puts [format "%s skew %s %s %s %s: %.1f ps (target %.0f ps)" $verdict $::env(MODE) $corner $clock \
          "[expr {$way eq "late" ? "after" : "before"}] $other" $skew $target_ps]
}
if {![llength $results]} {
  puts "FAIL: no skew timed in $::env(MODE)"
}

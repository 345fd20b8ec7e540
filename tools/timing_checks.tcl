lassign $argv label log report from exempt mode flops

# ANNOTATION
# The simulator prints one summary line for each SDF file that it read. Every
# cell, delay, interconnect and check of the file must have been applied.
set summary ""
if {[file readable $log]} {
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[string match {\[sdf\] *} $line]} { set summary $line }
  }
  close $file
}
set annotated 0
if {[regexp {cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\).*parse errors (\d+)} \
       $summary -> matched cells missing mismatched paths paths_applied wires wires_applied unresolved checks checks_applied errors]} {
  set annotated [expr {$cells > 0 && $matched == $cells && $missing == 0 && $mismatched == 0 && $paths_applied == $paths
                       && $wires_applied == $wires && $unresolved == 0 && $checks_applied == $checks && $errors == 0}]
  set text "$matched of $cells cells, $paths_applied of $paths paths, $wires_applied of $wires interconnects, $checks_applied of $checks checks, $errors parse errors"
} else {
  set text "no annotation summary in $log"
}
puts "[expr {$annotated ? {PASS} : {FAIL}}] $label SDF annotated  $text"

# TIMING CHECKS
# Violations before the testbench's start time, or at an instance that
# matches the exempt pattern, are counted apart and do not fail the run.
set counted {}
set early 0
set exempted 0
set rows 0
set readable [file readable $report]
if {$readable} {
  set file [open $report]
  gets $file header
  while {[gets $file line] >= 0} {
    lassign [split $line \t] time instance cell check
    if {![string is integer -strict $time]} {
      set readable 0
      break
    }
    incr rows
    if {$time < $from} {
      incr early
    } elseif {[string match $exempt $instance]} {
      incr exempted
    } else {
      lappend counted [list $time $instance $cell $check]
    }
  }
  close $file
}
# In classes mode each violation is sorted by the flop table of the shift
# (instance, master, kind, clock, launch clocks of D). The report names the
# check but not the data pin. On a plain flop a setup or hold check is its D
# pin. On a scan flop it is D, SI or SE: SE is held and asserted by the bench,
# and every SI bit reaches the unload, so one whose D cone holds another clock
# counts as a D check from another clock. Every other violation fails.
proc flop_classes {label counted flops exempted early from} {
  set table [dict create]
  set file [open $flops]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] instance master kind clock launch
    dict set table $instance [list $kind $clock [split $launch ,]]
  }
  close $file
  set classes [dict create "scan D from another clock" 0 "TAP flop D" 0 unexplained 0]
  set unexplained {}
  foreach row $counted {
    lassign $row time instance cell check
    set name [string trim [string map {\\ {}} [regsub {^[^.]*\.u_dut\.} $instance {}]]]
    set class unexplained
    if {$check in {$setup $hold $setuphold} && [dict exists $table $name]} {
      lassign [dict get $table $name] kind clock launch
      if {$kind eq "scan" && [llength [lsearch -all -inline -not -exact $launch $clock]]} {
        set class "scan D from another clock"
      } elseif {$kind eq "plain" && [string match u_tap.* $name]} {
        set class "TAP flop D"
      }
    }
    dict incr classes $class
    if {$class eq "unexplained"} { lappend unexplained $row }
  }
  set by_class [join [lmap {class count} $classes {string cat $count " " $class}] ", "]
  puts "[expr {[llength $unexplained] == 0 ? {PASS} : {FAIL}}] $label timing checks from $from ps  [llength $counted] violations ($by_class; $exempted at synchronizer first stages, $early before $from ps)"
  foreach row [lrange $unexplained 0 9] {
    lassign $row time instance cell check
    puts "  $check at $time ps  $instance ($cell)"
  }
}

# In count mode the violations are listed with a count by check, and only a
# missing or unreadable report fails.
if {!$readable} {
  puts "FAIL $label timing checks  no readable violation report $report"
} elseif {$mode eq "classes"} {
  if {![file readable $flops]} {
    puts "FAIL $label timing checks  no flop table $flops"
  } else {
    flop_classes $label $counted $flops $exempted $early $from
  }
} elseif {$mode eq "count"} {
  set kinds [dict create]
  foreach row $counted {
    dict incr kinds [lindex $row 3]
  }
  set by_check [join [lmap {check count} [dict get $kinds] {string cat $count " " $check}] ", "]
  puts "NOTE $label timing checks from $from ps  [llength $counted] violations, counted only ([expr {$by_check eq {} ? {none} : $by_check}]; $exempted at synchronizer first stages, $early before $from ps)"
  foreach row [lrange $counted 0 9] {
    lassign $row time instance cell check
    puts "  $check at $time ps  $instance ($cell)"
  }
} else {
  puts "[expr {[llength $counted] == 0 ? {PASS} : {FAIL}}] $label timing checks from $from ps  [llength $counted] violations ($exempted at synchronizer first stages, $early before $from ps)"
  foreach row [lrange $counted 0 9] {
    lassign $row time instance cell check
    puts "  $check at $time ps  $instance ($cell)"
  }
}
exit 0

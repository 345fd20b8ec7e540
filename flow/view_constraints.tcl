source flow/stage.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
set mode $::env(MODE)

# PARASITICS
# Both sign-off corners are loaded, so that the register that port delays
# refer to lies near the mean clock arrival at each of them.
foreach corner {slow fast} {
  read_spef -corner $corner $views/vsc_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set written $views/vsc_$mode.sdc.written
write_sdc $written

# The timer names the slow library in every set_driving_cell, which another
# corner's libraries do not contain. The option is dropped, so that the cell
# is found at any corner, and the units are stated for readers whose default
# is not the kit's.
set file [open $written]
set text [read $file]
close $file
file delete $written
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
  error "view_constraints: no current_design line in the written constraints"
}
# The writer drops comments and puts each option on a line of its own, so
# each hold exception of the shift modes' skew constraints gets its reason
# again, chosen by its -from line.
set reasons {
  {^\s*-from (\[list )?\[get_clocks}
  "# Functional D of a flop from another clock: a scan flop takes SI in shift,\n# and a plain flop is off the chains."
  {^\s*-from \[get_ports \{scan_en\}\]}
  "# scan_en changes only while the clocks are stopped: its hold into the\n# ring's registers is not checked."
}
set lines [split $text \n]
set commented {}
set found {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^set_false_path -hold\\$} $line] && [string match shift_* $mode]} {
    set next [lindex $lines [expr {$index + 1}]]
    set matched 0
    foreach {pattern reason} $reasons {
      if {[regexp $pattern $next]} {
        lappend commented [subst -nocommands -novariables $reason]
        dict incr found $pattern
        set matched 1
      }
    }
    if {!$matched} {
      error "view_constraints: no reason for the hold exception at line [expr {$index + 1}] of the written $mode constraints"
    }
  }
  lappend commented $line
}
set text [join $commented \n]
if {[string match shift_* $mode]} {
  foreach {pattern reason} $reasons {
    if {![dict exists $found $pattern]} {
      error "view_constraints: no hold exception of the written $mode constraints has a -from line like $pattern"
    }
  }
}
set file [open $views/vsc_$mode.sdc w]
puts -nonewline $file $text
close $file

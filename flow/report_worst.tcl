proc unit_of {name} {
  regsub -all {\[\d+\]} $name {[]} name
  set parts [split $name .]
  if {[llength $parts] < 2} { return $name }
  join [lrange $parts 0 [expr {min(3, [llength $parts] - 2)}]] .
}

proc report_worst_by_unit {file {count 2000}} {
  set out [open $file w]
  set pairs {}
  set lines {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack >= 0} continue
    set from [get_full_name [$path_end startpoint]]
    set to [get_full_name [$path_end endpoint]]
    set key "[unit_of $from] -> [unit_of $to]"
    if {![dict exists $pairs $key]} { dict set pairs $key [list $slack 0] }
    lassign [dict get $pairs $key] worst number
    dict set pairs $key [list [expr {min($worst, $slack)}] [incr number]]
    if {[llength $lines] < 50} { lappend lines [format "%8.1f  %s -> %s" $slack $from $to] }
  }
  puts $out "worst ps  endpoints  from unit -> to unit"
  foreach item [lsort -real -index 1 [lmap {key value} $pairs { list $key [lindex $value 0] [lindex $value 1] }]] {
    lassign $item key worst number
    puts $out [format "%8.1f  %9d  %s" $worst $number $key]
  }
  puts $out "\nworst endpoints"
  puts $out [join $lines \n]
  close $out
}

# Worst setup and hold slack at each corner, total negative slack, cells and
# utilization, one line each, for the run table.
proc corner_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return "none" }
  format %.1f [expr {[$path slack] * 1e12}]
}

proc report_stage_summary {file stage} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out "$stage $corner setup_wns [corner_slack $corner max] hold_wns [corner_slack $corner min]"
  }
  puts $out "$stage setup_tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
  puts $out "$stage hold_tns [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} { incr buffers }
  }
  puts $out "$stage cells $cells buffers $buffers"
  close $out
  set in [open $file]
  puts -nonewline [read $in]
  close $in
}

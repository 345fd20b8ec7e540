source flow/stage.tcl
load_stage 6_final
set ::clock_tree_built 1
read_spef $flow_dir/6_final.spef
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)

# ENDPOINT KINDS
# Only a scan input and the lockup latch carry data while shifting. A scan
# flop's D is not sampled with SE high, but the timer still checks it, and a
# non-scan flop across clocks is the first stage of a synchronizer.
proc endpoint_kind {path_end} {
  set pin [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  set start_master ""
  if {![get_property $start is_port]} {
    set start_master [get_property [get_cells -of_objects $start] ref_name]
  }
  if {[string match DLL* $master] || [string match DLL* $start_master]} { return "lockup latch" }
  if {[string match SDFH* $master] && $name eq "SI"} { return "scan input" }
  if {[string match SDFH* $master] && $name eq "D"} { return "scan flop D" }
  if {[string match SDFH* $master] && $name eq "SE"} { return "scan enable" }
  if {[string match DFF* $master]} { return "synchronizer" }
  return "other ($master/$name)"
}

# CROSSINGS
# Every path between two different clocks, worst per endpoint, at both sides.
set clocks {core_clk ring_clk tck}
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    foreach side {min max} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 20000 -endpoint_path_count 1]
      foreach path_end $ends {
        set key [list $launch $capture [endpoint_kind $path_end]]
        set slack [expr {[get_property $path_end slack]}]
        if {![dict exists $rows $key]} { dict set rows $key {0 1e9 0 1e9} }
        lassign [dict get $rows $key] hold_count hold_worst setup_count setup_worst
        if {$side eq "min"} {
          dict set rows $key [list [incr hold_count] [expr {min($hold_worst, $slack)}] $setup_count $setup_worst]
        } else {
          dict set rows $key [list $hold_count $hold_worst [incr setup_count] [expr {min($setup_worst, $slack)}]]
        }
      }
    }
  }
}

# REPORT
puts "crossings $::env(MODE) $corner"
puts [format "%-9s %-9s %-22s %6s %10s %6s %10s" launch capture endpoint holds hold_ps setups setup_ps]
foreach key [lsort [dict keys $rows]] {
  lassign $key launch capture kind
  lassign [dict get $rows $key] hold_count hold_worst setup_count setup_worst
  set hold_text [expr {$hold_count ? [format %.1f $hold_worst] : "-"}]
  set setup_text [expr {$setup_count ? [format %.1f $setup_worst] : "-"}]
  puts [format "%-9s %-9s %-22s %6d %10s %6d %10s" $launch $capture $kind $hold_count $hold_text $setup_count $setup_text]
}
if {![llength [dict keys $rows]]} {
  puts "FAIL: no path between clocks in $::env(MODE)"
  exit 1
}

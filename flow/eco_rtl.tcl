source flow/stage.tcl

# The routed database of the released layout is read from the flow folder and
# the result goes to the ECO's own folder, so the release stays as it was.
set eco_dir $::env(ECO_DIR)
set plan $::env(ECO_PLAN)
load_stage 6_final
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/report_worst.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $eco_dir/reports
file mkdir $reports
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

read_spef $flow_dir/6_final.spef
report_stage_summary $reports/before.summary.txt 6_final

# START STATE
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set fill_before [llength [lsearch -all -inline -glob [dict keys $start] FILLER*]]

# EDITS
global_route -start_incremental
remove_fillers

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

set added {}
set removed {}
set touched {}
set clocks {}
set file [open $plan]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  set words $line
  switch [lindex $words 0] {
    remove {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
      }
      lappend removed [list [lindex $words 1] [lindex $words 2]]
      odb::dbInst_destroy $inst
    }
    cell {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} { error "eco: no master [lindex $words 2]" }
      odb::dbInst_create $block $master [lindex $words 1]
      lappend added [lindex $words 1]
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
      dict set touched [lindex $words 1] 1
    }
    connect {
      lassign $words - name pin kind net_name
      set iterm [[find_inst $name] findITerm $pin]
      $iterm connect [find_net $net_name]
      dict set touched $net_name 1
    }
    disconnect {
      set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    clock {
      dict set clocks [lindex $words 1] [lrange $words 2 end]
    }
    default { error "eco: unknown plan line $line" }
  }
}
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed"

# PLACEMENT
# Each new cell starts at the mean place of the placed cells on its nets,
# taken again until every new cell has one. Only new cells are free to move
# in legalization.
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set still {}
  foreach name $unplaced {
    set inst [find_inst $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    } else {
      lappend still $name
    }
  }
  set unplaced $still
}
if {[llength $unplaced]} { error "eco: no place found for $unplaced" }

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CLOCKS
# A new register takes the leaf of the nearest register that shares its
# clock in the patched netlist.
dict for {name partners} $clocks {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach partner $partners {
    set other [$block findInst $partner]
    if {$other eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  dict set touched [$clock_net getName] 1
  puts "eco: $name clocked from [$clock_net getName] of [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# FILL AND SUPPLY
filler_placement $filler_cells
source flow/supply.tcl
check_placement -verbose

# ROUTE
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/route.drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/6_final.drc.rpt

# CHANGES
set report [open $reports/changes.txt w]
set moved {}
set fill_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} {
    incr fill_after
    continue
  }
  if {![dict exists $start $name]} continue
  if {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts $report "cells added [llength $added]"
foreach name $added {
  set inst [find_inst $name]
  puts $report "  added $name [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "cells removed [llength $removed]"
foreach item $removed { puts $report "  removed [join $item]" }
puts $report "cells moved or changed [llength $moved]"
foreach name $moved { puts $report "  moved $name" }
puts $report "nets rerouted $rerouted"
puts $report "fill cells $fill_before before, $fill_after after"
close $report
puts "eco: [llength $added] added, [llength $removed] removed, [llength $moved] moved, $rerouted nets rerouted"

# OUTPUTS
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $eco_dir/6_final.v
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
report_worst_by_unit $reports/6_final.worst.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $reports/6_final.paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} > $reports/6_final.hold_paths.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells $added]] -group_path_count 5 > $reports/eco_cells.paths.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $added]] -group_path_count 5 > $reports/eco_cells.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical.txt
report_stage_summary $reports/6_final.summary.txt 6_final
report_design_area >> $reports/6_final.summary.txt
if {[llength $moved]} {
  puts "eco: FAIL [llength $moved] cells of the start database moved or changed"
  exit 1
}

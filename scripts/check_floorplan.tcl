source flow/views.tcl
source flow/settings.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDefUnits])}]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} { format %.2f [expr {$value / $::unit}] }

# TARGETS
set target_utilization 0.62
set target_aspect 1.6
set target_chains 32
set chain_balance 4
set target_top_layer M7

# SETTINGS
check [expr {$core_utilization == $target_utilization}] "starting utilization setting $core_utilization"
check [expr {$aspect_ratio == $target_aspect}] "aspect ratio setting $aspect_ratio"
check [expr {$scan_chains == $target_chains}] "scan chain setting $scan_chains"
check [regexp "^M\[12\]-$target_top_layer\$" $signal_layers] "signal layers $signal_layers"
check [expr {abs($m7_reserve_width / $m7_reserve_pitch - 1 / 3.0) < 0.01}] "M7 reservation setting $m7_reserve_width of $m7_reserve_pitch um"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($aspect - $target_aspect) < 0.02}] [format "core %s x %s um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { lappend macros $inst }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock] || [$master isCore]} { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
check [expr {$utilization >= $target_utilization - 0.01 && $utilization <= 0.75}] [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $utilization}]]

# MACROS
proc overlap {box rect} {
  lassign $rect x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
check [expr {[llength $macros] == 20}] "[llength $macros] macros"
set axi_strip_x [expr {[$core xMax] - $axi_strip * $unit}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  check [expr {[$macro getOrient] in {R0 MY}}] "$name orientation [$macro getOrient]"
  check [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  lassign [$macro getLocation] x y
  check [expr {$x % round($unit * 0.001) == 0 && $y % round($unit * 0.001) == 0}] "$name on the manufacturing grid"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  check [expr {[$box xMax] <= $axi_strip_x}] "$name west of the AXI strip"
  set near_edge [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
  check [expr {$near_edge == 0 || $near_edge >= 2 * $macro_halo * $unit}] "$name touches the core edge or clears it ([um $near_edge] um)"
  foreach other $macros {
    if {$other ne $macro && [overlap [$other getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# KEEP-OUTS
# No cell may stand in a macro's halo (less one database unit for rounding).
set keepouts {}
set halo [expr {round($macro_halo * $unit) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} { incr intruders }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# PINS
set die_width [$die dx]
proc side_of {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
    }
  }
  return none
}
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set misplaced {}
set ring_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted north
  if {[string match prim_* $name] || [string match preempt_* $name]} { set wanted west }
  if {[string match axi_* $name]} { set wanted east }
  if {[side_of $bterm] ne $wanted} { lappend misplaced "$name:[side_of $bterm]" }
  if {[string match ring_in_* $name] || [string match ring_out_* $name]} { lappend ring_x [pin_x $bterm] }
}
check [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced [lrange $misplaced 0 5])"
foreach name {core_clk core_rst_n} {
  set offset [expr {abs([pin_x [$block findBTerm $name]] - $die_width / 2.0) / $die_width}]
  check [expr {$offset < 0.05}] "$name near the middle of the north edge ([format %.1f [expr {100 * $offset}]]% off)"
}
set ring_low [tcl::mathfunc::min {*}$ring_x]
set ring_high [tcl::mathfunc::max {*}$ring_x]
foreach name {ring_clk ring_rst_n} {
  set x [pin_x [$block findBTerm $name]]
  set gap [expr {$x < $ring_low ? $ring_low - $x : ($x > $ring_high ? $x - $ring_high : 0)}]
  check [expr {$gap < 10 * $unit}] "$name beside the ring pins ([um $gap] um away)"
}

# M7 RESERVATION AND STRAPS
set m7 [$tech findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
set reserved_width 0
foreach channel $reserved { incr reserved_width [expr {[lindex $channel 1] - [lindex $channel 0]}] }
set share [expr {$reserved_width / double($die_width)}]
check [expr {$share >= 0.32}] [format "M7 reserved over %.1f%% of the die width in %d channels" [expr {100 * $share}] [llength $reserved]]
set pitches {}
for {set i 1} {$i < [llength $reserved]} {incr i} {
  lappend pitches [expr {[lindex $reserved $i 0] - [lindex $reserved [expr {$i - 1}] 0]}]
}
check [expr {[llength $pitches] > 2 && [tcl::mathfunc::max {*}$pitches] == [tcl::mathfunc::min {*}$pitches]}] "M7 channels evenly spaced"
set crossing 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      foreach channel $reserved {
        if {[$box xMax] > [lindex $channel 0] && [$box xMin] < [lindex $channel 1]} { incr crossing }
      }
    }
  }
}
check [expr {$crossing == 0}] "$crossing M7 supply shapes in the reserved channels"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} { incr high_wires }
  }
}
check [expr {$high_wires == 0}] "$high_wires signal wires above $target_top_layer"

# SCAN CHAINS
source scripts/scan_trace.tcl
set chains [trace_chains]
if {[llength $chains] == 0} {
  puts "note: no scan chain is stitched yet"
} else {
  check [expr {[llength $chains] == $target_chains}] "[llength $chains] chains"
  set lengths [lmap chain $chains { dict get $chain length }]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= $chain_balance}] "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  set unlatched 0
  set first_stage_ends 0
  foreach chain $chains {
    incr unlatched [dict get $chain unlatched]
    if {[string match *.first_stage* [dict get $chain tail]]} { incr first_stage_ends }
  }
  check [expr {$unlatched == 0}] "$unlatched clock changes without a lockup latch"
  check [expr {$first_stage_ends == 0}] "$first_stage_ends chains end on a synchronizer's first stage"
}

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]

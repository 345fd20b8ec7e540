source flow/stage.tcl
load_stage 3_place
source flow/timing_setup.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops, so their clock pins are taken off before the tree is
# built and hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend pins $iterm
    set net [$iterm getNet]
    $iterm disconnect
  }
  if {[llength $pins]} { lappend srams [list $inst $pins $net] }
}

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -tree_buf [lindex $clock_buffers end] -max_skew $clock_tree_skew

# ROOT AND TRUNK
# The builder can leave the root buffer well away from its pin (25 um on the
# layout of commit fe120e1), which delays every register of the clock. It is
# put back under the pin.
set core [$block getCoreArea]
foreach clock $clock_trunk_clocks {
  set port [$block findBTerm $clock]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} { error "clock trunk: $clock port drives [llength $loads] pins" }
  set root [[lindex $loads 0] getInst]
  set master [$root getMaster]
  set pin [$port getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  $root setLocation $x [expr {[$core yMax] - [$master getHeight]}]
  $root setPlacementStatus PLACED
}
detailed_placement

# Every register passes exactly one cell of each level above the first level
# that holds a clock gate or drives a sink, so those levels are swapped to the
# faster threshold voltage as a whole. At SS a stronger buffer of the same
# threshold gives no gain on these nets, and a swap of single branches would
# unbalance the tree.
foreach clock $clock_trunk_clocks {
  set level [list [[$block findBTerm $clock] getNet]]
  set trunk {}
  while {[llength $level]} {
    set cells {}
    set next {}
    set whole 1
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          set whole 0
          continue
        }
        lappend cells $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {!$whole} break
    lappend trunk {*}$cells
    set level $next
  }
  foreach inst $trunk {
    set name [[$inst getMaster] getName]
    set faster [[ord::get_db] findMaster [regsub {_75t_[A-Z]+$} $name "_75t_$clock_trunk_vt"]]
    if {$faster eq "NULL"} { error "clock trunk: no $clock_trunk_vt cell for $name" }
    $inst swapMaster $faster
  }
  puts "clock trunk: $clock root at the pin, [llength $trunk] trunk buffers in $clock_trunk_vt"
}

# Leaf nets below a clock net: nets that reach flop clock pins through
# buffers only, so that no gated branch is picked.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr flops
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list $x $y]
    }
  }
  return {}
}

# Each SRAM gets a buffer of its own beside its clock pins, first driven from
# the tree a set number of levels above the nearest leaf net; the taps below
# then move it. A leaf net itself would carry their 50 fF over a long wire.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set number 0
set sram_taps {}
foreach item $srams {
  lassign $item inst pins net
  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y
  set best ""
  foreach leaf [leaf_nets $net] {
    set xy [driver_xy $leaf]
    if {![llength $xy]} continue
    set distance [expr {abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # The nets from the nearest leaf up to the root, each fed by a buffer of
  # the tree, are the taps this SRAM may take.
  set chain {}
  set tap $net
  if {$best ne ""} { set tap $best }
  while {$tap ne "NULL" && $tap ne ""} {
    lappend chain $tap
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set tap [[$driver findITerm A] getNet]
  }
  set source [lindex $chain [expr {min($sram_clock_levels, [llength $chain] - 1)}]]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$number]
  set output [odb::dbNet_create $block sram_clock_$number]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  foreach iterm $pins { $iterm connect $output }
  set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.0}]
  $buffer setLocation [expr {int($pin_x + $side * [microns 2.0])}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "sram clock: [$inst getName] on [$buffer getName] from [$source getName]"
  lappend sram_taps [list $inst [[[lindex $pins 0] getMTerm] getName] $buffer $chain]
  incr number
}

# SRAM CLOCK TAPS
# A set number of levels up, the tree's branches differ in delay, and on the
# routed layout of commit 27cabad the SRAMs' clock pins spread from 250 to
# 304 ps at SS around flops at 260 to 295 ps. Each SRAM's buffer is now moved
# to the tap that brings the arrival at its clock pin nearest the median
# arrival at the flops of its clock, at the slow corner with estimated wires.
# The taps tried are the nets from its nearest leaf up to the root and every
# net of the ungated tree driven within sram_tap_radius of its clock pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_arrivals {}
foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock==1"] {
  if {[[[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]] isBlock]} continue
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  if {$names ne "core_clk"} continue
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
if {![llength $flop_arrivals]} { error "sram clock taps: no core_clk flops" }
set flop_arrivals [lsort -real $flop_arrivals]
set sram_target [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
puts [format "sram clock taps: median core_clk flop arrival %.1f ps over %d flops" $sram_target [llength $flop_arrivals]]

# The ungated tree: nets reached from the port through the tree's buffers.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[string match sram_clock_* [$net getName]]} continue
  set xy [driver_xy $net]
  if {[llength $xy]} { lappend tree_nets [list $net {*}$xy] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend pending $out }
  }
}
puts "sram clock taps: [llength $tree_nets] nets in the ungated core_clk tree"

proc sram_arrival {inst pin} {
  return [get_property [[sta::find_instance [$inst getName]] find_pin $pin] arrival_max_rise]
}
foreach item $sram_taps {
  lassign $item inst pin buffer chain
  lassign [[$inst findITerm $pin] getAvgXY] ok pin_x pin_y
  set taps $chain
  foreach entry $tree_nets {
    lassign $entry net x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= [microns $sram_tap_radius] && [lsearch -exact $taps $net] < 0} {
      lappend taps $net
    }
  }
  set input [$buffer findITerm A]
  set best ""
  foreach tap $taps {
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set arrival [sram_arrival $inst $pin]
    if {$best eq "" || abs($arrival - $sram_target) < abs($best_arrival - $sram_target)} {
      set best $tap
      set best_arrival $arrival
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  puts [format "sram clock tap: %s from %s of %d taps, %.1f ps" [$inst getName] [$best getName] \
    [llength $taps] [sram_arrival $inst $pin]]
}

# SMALL CLOCKS
# The builder leaves a clock of ten registers or fewer without a tree. Such a
# port net gets one buffer, so that every clock has a built tree.
foreach clock_port {core_clk ring_clk tck} {
  set net [[$block findBTerm $clock_port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isInputSignal]} {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr direct }
    }
  }
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell [lindex $clock_buffers 0] \
      -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
    puts "clock $clock_port: $direct sinks on the port net, root buffer added"
  }
}

# SHIFT CLOCK BALANCE
# In the shift modes one tester clock drives all three clock pins, so the
# functional paths from ring_clk and tck registers into the core are timed
# for hold against core_clk. Buffers at the roots of ring_clk and tck bring the
# middle of their latency to that of core_clk at the slow corner.
proc latency_middle {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -corner slow -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*([\d.]+)\s+([\d.]+)\s+latency\s*$} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "clock balance: no latency for $clock"
}

estimate_parasitics -placement
set target [latency_middle core_clk]
foreach clock {ring_clk tck} {
  set count 0
  set before [latency_middle $clock]
  while {$before < $target - $clock_balance_tolerance && $count < 20} {
    set net [[$block findBTerm $clock] getNet]
    insert_buffer -net [$net getName] -buffer_cell $clock_delay_buffer \
      -buffer_name ${clock}_delay_$count -net_name ${clock}_delay_$count
    incr count
    estimate_parasitics -placement
    set after [latency_middle $clock]
    # The last buffer stays only where it brings the middle nearer the target.
    if {$after - $target > $target - $before} {
      # The buffer just inserted is the one that the port now drives.
      incr count -1
      set loads [[[$block findBTerm $clock] getNet] getITerms]
      if {[llength $loads] != 1} { error "clock balance: $clock port drives [llength $loads] pins" }
      set last [[lindex $loads 0] getInst]
      if {![string match ${clock}_delay_* [$last getName]]} { error "clock balance: $clock port drives [$last getName]" }
      remove_buffers [$last getName]
      estimate_parasitics -placement
      break
    }
    set before $after
  }
  puts [format "clock balance: %s %d buffers, middle %.1f ps against %.1f" $clock $count [latency_middle $clock] $target]
}

# INVERTED REGISTERS
# A register behind an inverter (tdo, on the falling edge of tck) is clocked
# an inverter later than the rest of its clock, and with the delay buffers
# above it ended 26 ps over the 300 ps insertion target at SS on the layout
# of commit 75c3160. Its inverter takes the net, among those from its own up
# to the port, that brings it nearest the latest of the other registers
# without passing it. Its paths start and end half a cycle away.
source flow/clock_root.tcl
proc clock_latency {iterm clock} {
  set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {[clock_root [$iterm getNet]] eq "$clock~"} {
    set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
  }
  return $arrival
}

foreach clock {core_clk ring_clk tck} {
  set inverted {}
  set latest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cut [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]] }
    if {$inst eq "NULL"} { error "inverted registers: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {[clock_root [$iterm getNet]] eq "$clock~"} {
      lappend inverted $iterm
    } else {
      set arrival [clock_latency $iterm $clock]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  foreach iterm $inverted {
    set inverter ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { set inverter [$driver getInst] }
    }
    if {$inverter eq ""} continue
    set input [$inverter findITerm A]
    set nets {}
    set net [$input getNet]
    while {$net ne "NULL"} {
      lappend nets $net
      set next "NULL"
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set next [[[$driver getInst] findITerm A] getNet]
        }
      }
      set net $next
    }
    set best [$input getNet]
    set before [clock_latency $iterm $clock]
    set best_gap ""
    foreach net $nets {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set gap [expr {$latest - [clock_latency $iterm $clock]}]
      if {$gap >= 0 && ($best_gap eq "" || $gap < $best_gap)} {
        set best $net
        set best_gap $gap
      }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    puts [format "inverted register: %s from %.1f to %.1f ps on %s, latest other register %.1f ps" \
      [[$iterm getInst] getName] $before [clock_latency $iterm $clock] [$best getName] $latest]
  }
}
detailed_placement

# TIMING AFTER THE TREE
# Port delays follow the tree's mean arrival once the constraints are read
# again with the tree built.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.skew_before_repair.txt
report_worst_slack -max > $reports/4_cts.slack_before_repair.txt
report_worst_slack -min >> $reports/4_cts.slack_before_repair.txt

# REPAIR
# Hold repair keeps the setup margin: without it, hold buffers on the AXI read
# data inputs took the slow corner's setup slack down to 1 ps at global routing.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
source flow/report_worst.tcl
estimate_parasitics -placement
report_worst_by_unit $reports/4_cts.worst.txt
report_clock_skew > $reports/4_cts.skew.txt
report_clock_latency >> $reports/4_cts.skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/4_cts.paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} > $reports/4_cts.hold_paths.txt
report_stage_summary $reports/4_cts.summary.txt 4_cts
report_design_area >> $reports/4_cts.summary.txt
report_cell_usage > $reports/4_cts.cells.txt

save_stage 4_cts

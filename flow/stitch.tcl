source flow/codec_nets.tcl
source flow/clock_root.tcl

# Hilbert-curve index of a point on an n by n grid, so that a run of the order
# stays in one compact region.
proc hilbert {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# UNITS
# The stages of a synchronizer stay together and in order, so that no chain
# ends on a first stage.
set die [$block getDieArea]
set grid 1024
set step [expr {max([$die dx], [$die dy]) / double($grid)}]
set units {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set key $name
  set stage 0
  if {[regexp {^(.*)\.first_stage([^$]*)} $name -> path bit]} {
    set key $path.sync$bit
  } elseif {[regexp {^(.*)\.later_stages\[(\d+)\]([^$]*)} $name -> path index bit]} {
    set key $path.sync$bit
    set stage [expr {$index + 1}]
  }
  lassign [$inst getLocation] x y
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend units $key [list $stage $inst $domain [hilbert $grid [expr {int($x / $step)}] [expr {int($y / $step)}]]]
}

set domain_rank {core_clk 0 ring_clk 1 tck 2}
set ordered {}
dict for {key members} $units {
  set members [lsort -integer -index 0 $members]
  lassign [lindex $members 0] stage inst domain place
  set rank [expr {[dict exists $domain_rank $domain] ? [dict get $domain_rank $domain] : 3}]
  lappend ordered [list $rank $domain $place [lmap member $members { lindex $member 1 }]]
}
set ordered [lsort -integer -index 2 [lsort -index 1 $ordered]]
set ordered [lsort -integer -index 0 $ordered]

# CHAINS
# Runs of the order of nearly equal length. A synchronizer may end a chain
# up to two flops long.
set total 0
foreach unit $ordered { incr total [llength [lindex $unit 3]] }
set chains [lrepeat $scan_chains {}]
set chain 0
set filled 0
foreach unit $ordered {
  lassign $unit rank domain place members
  if {$chain < $scan_chains - 1 && $filled >= round(($chain + 1) * $total / double($scan_chains))} { incr chain }
  lset chains $chain [concat [lindex $chains $chain] [list [list $domain $members]]]
  incr filled [llength $members]
}

# LINK ORDER
# A flop's SI and QN pins lie at opposite ends of the cell, so the curve's
# order is improved with the pins' places: within each run of one clock, a
# unit moves to the place nearby where it shortens the links most.
proc pin_xy {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] ok x y
  list $x $y
}

proc link_length {from to} {
  if {$from < 0 || $to < 0} { return 0 }
  expr {abs($::out_x($from) - $::in_x($to)) + abs($::out_y($from) - $::in_y($to))}
}

proc improve_run {run {window 12} {passes 4}} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moved 0
    for {set i 0} {$i < [llength $run]} {incr i} {
      set unit [lindex $run $i]
      set before [expr {$i > 0 ? [lindex $run [expr {$i - 1}]] : -1}]
      set after [expr {$i < [llength $run] - 1 ? [lindex $run [expr {$i + 1}]] : -1}]
      set gain [expr {[link_length $before $unit] + [link_length $unit $after] - [link_length $before $after]}]
      set rest [lreplace $run $i $i]
      set best_cost $gain
      set best_place -1
      for {set j [expr {max(0, $i - $window)}]} {$j <= min([llength $rest], $i + $window)} {incr j} {
        if {$j == $i} continue
        set left [expr {$j > 0 ? [lindex $rest [expr {$j - 1}]] : -1}]
        set right [expr {$j < [llength $rest] ? [lindex $rest $j] : -1}]
        set cost [expr {[link_length $left $unit] + [link_length $unit $right] - [link_length $left $right]}]
        if {$cost < $best_cost - 1} {
          set best_cost $cost
          set best_place $j
        }
      }
      if {$best_place >= 0} {
        set run [linsert $rest $best_place $unit]
        incr moved
      }
    }
    if {!$moved} break
  }
  return $run
}

set unit_members {}
set ordered_chains {}
foreach chain $chains {
  set runs {}
  set run_domain ""
  foreach unit $chain {
    lassign $unit domain members
    set id [llength $unit_members]
    lappend unit_members [list $domain $members]
    lassign [pin_xy [lindex $members 0] SI] in_x($id) in_y($id)
    lassign [pin_xy [lindex $members end] QN] out_x($id) out_y($id)
    if {$domain ne $run_domain} {
      lappend runs {}
      set run_domain $domain
    }
    lset runs end [concat [lindex $runs end] $id]
  }
  set links {}
  foreach run $runs {
    foreach id [improve_run $run] {
      lassign [lindex $unit_members $id] domain members
      foreach inst $members { lappend links [list $inst $domain] }
    }
  }
  lappend ordered_chains $links
}
set chains $ordered_chains

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# STITCH
# Each link joins QN to the next SI. Where a chain changes clock, a latch that
# is open while the launching clock is low holds the bit for half a cycle.
set codec_nets [codec_chain_net_objects $::env(NETLIST)]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set report [open $flow_dir/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_net [lindex $codec_nets $chain]
  $head_net setDoNotTouch 0
  set compactor_pins {}
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal]} { lappend compactor_pins $iterm }
  }

  set net $head_net
  set previous ""
  foreach link [lindex $chains $chain] {
    lassign $link inst domain
    if {$previous ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      puts $report "chain $chain lockup [$latch getName] $previous_domain $domain"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $report "chain $chain flop [$inst getName] $domain"
    set net [output_net $inst]
    set previous $inst
    set previous_domain $domain
  }

  foreach iterm $compactor_pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts $report "chain $chain length [llength [lindex $chains $chain]]"
}
close $report
source flow/supply.tcl
puts "stitch: $total flops in $scan_chains chains, $lockups lockup latches"

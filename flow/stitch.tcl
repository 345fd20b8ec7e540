source flow/codec_nets.tcl
source flow/clock_root.tcl
set block [ord::get_db_block]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  list $x $y
}

# UNITS
# The stages of a synchronizer stay together and in order, so that no chain
# ends on a first stage. A unit is entered at the SI pin of its first flop and
# left at the QN pin of its last.
proc unit_key {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\.first_stage([^$]*)} $name -> path bit]} { return [list $path.sync$bit 0] }
  if {[regexp {^(.*)\.later_stages\[(\d+)\]([^$]*)} $name -> path index bit]} { return [list $path.sync$bit [expr {$index + 1}]] }
  list $name 0
}

proc add_unit {members} {
  global unit_members in_x in_y out_x out_y
  set id [array size unit_members]
  set unit_members($id) $members
  lassign [pin_xy [[lindex $members 0] findITerm SI]] in_x($id) in_y($id)
  lassign [pin_xy [[lindex $members end] findITerm QN]] out_x($id) out_y($id)
  return $id
}

# NEIGHBOUR GRID
# Units are binned by the place of their SI pin. A search walks square rings
# of bins outwards and stops once no unsearched bin can hold a nearer pin.
set grid_step [microns $scan_grid]
set grid_span [expr {max([[$block getDieArea] dx], [[$block getDieArea] dy]) / $grid_step + 1}]

proc fill_grid {ids} {
  global grid grid_step in_x in_y
  array unset grid
  foreach id $ids {
    lappend grid([expr {$in_x($id) / $grid_step}],[expr {$in_y($id) / $grid_step}]) $id
  }
}

proc ring_cells {column row radius} {
  if {$radius == 0} { return [list $column,$row] }
  set cells {}
  for {set x [expr {$column - $radius}]} {$x <= $column + $radius} {incr x} {
    lappend cells $x,[expr {$row - $radius}] $x,[expr {$row + $radius}]
  }
  for {set y [expr {$row - $radius + 1}]} {$y < $row + $radius} {incr y} {
    lappend cells [expr {$column - $radius}],$y [expr {$column + $radius}],$y
  }
  return $cells
}

# The units whose SI pins lie nearest to the QN pin of a unit, nearest first.
proc nearest_units {from count} {
  global grid grid_step grid_span in_x in_y out_x out_y
  set x $out_x($from)
  set y $out_y($from)
  set found {}
  for {set radius 0} {$radius <= $grid_span} {incr radius} {
    foreach cell [ring_cells [expr {$x / $grid_step}] [expr {$y / $grid_step}] $radius] {
      if {![info exists grid($cell)]} continue
      foreach id $grid($cell) {
        if {$id != $from} { lappend found [list [expr {abs($x - $in_x($id)) + abs($y - $in_y($id))}] $id] }
      }
    }
    if {[llength $found] >= $count} {
      set found [lsort -integer -index 0 $found]
      if {[lindex $found $count-1 0] <= $radius * $grid_step} break
    }
  }
  lmap pair [lrange [lsort -integer -index 0 $found] 0 $count-1] { lindex $pair 1 }
}

# PATH
# Within one clock the order is a path from QN pins to SI pins, built by
# taking the nearest free unit each time, from the one nearest to the path's
# start. The grid is emptied as it goes.
proc nearest_path {ids} {
  global grid grid_step grid_span in_x in_y out_x out_y path_start
  fill_grid $ids
  lassign {0 0} x y
  if {[llength $path_start]} { lassign $path_start x y }
  set current [lindex [lsort -integer -index 1 [lmap id $ids { list $id [expr {abs($in_x($id) - $x) + abs($in_y($id) - $y)}] }]] 0 0]
  set path {}
  while 1 {
    set cell [expr {$in_x($current) / $grid_step}],[expr {$in_y($current) / $grid_step}]
    set members $grid($cell)
    set index [lsearch -exact -integer $members $current]
    if {[llength $members] == 1} { unset grid($cell) } else { set grid($cell) [lreplace $members $index $index] }
    lappend path $current
    if {[llength $path] == [llength $ids]} break

    set x $out_x($current)
    set y $out_y($current)
    set best -1
    for {set radius 0} {$radius <= $grid_span} {incr radius} {
      foreach cell [ring_cells [expr {$x / $grid_step}] [expr {$y / $grid_step}] $radius] {
        if {![info exists grid($cell)]} continue
        foreach id $grid($cell) {
          set length [expr {abs($x - $in_x($id)) + abs($y - $in_y($id))}]
          if {$best < 0 || $length < $best_length} {
            set best $id
            set best_length $length
          }
        }
      }
      if {$best >= 0 && $best_length <= $radius * $grid_step} break
    }
    set current $best
  }
  return $path
}

# Unit -1 stands for both ends of a path. An end may be tied to a point, the
# pin that drives the path or the pin that it drives, and the link to that
# point then counts like any other.
proc link_length {from to} {
  global in_x in_y out_x out_y path_start path_end
  if {$from < 0 && $to < 0} { return 0 }
  if {$from < 0} {
    if {![llength $path_start]} { return 0 }
    lassign $path_start x y
    return [expr {abs($x - $in_x($to)) + abs($y - $in_y($to))}]
  }
  if {$to < 0} {
    if {![llength $path_end]} { return 0 }
    lassign $path_end x y
    return [expr {abs($out_x($from) - $x) + abs($out_y($from) - $y)}]
  }
  expr {abs($out_x($from) - $in_x($to)) + abs($out_y($from) - $in_y($to))}
}

# Or-opt and 2-opt. A run of one to three units moves, either way round, to
# the place between two linked units where it shortens the path most, and a
# piece of the path is reversed where that links a unit to one of its nearest
# successors. Only places beside the nearest neighbours are tried, and a unit
# is looked at again only once a link next to it has changed. Stops (the ends
# of chains and runs) never move and are never inside a reversed piece, and a
# unit that moves to another chain must leave both chains within the length
# window.
proc relink {from to} {
  global path_next path_previous
  set path_next($from) $to
  set path_previous($to) $from
}

# The units from first to last, in reverse order between left and right.
proc reverse_between {left first last right} {
  global path_next
  set ids {}
  for {set id $first} {1} {set id $path_next($id)} {
    lappend ids $id
    if {$id == $last} break
  }
  set previous $left
  foreach id [lreverse $ids] {
    relink $previous $id
    set previous $id
  }
  relink $previous $right
}

proc improve_path {path {reverse 1}} {
  global path_next path_previous successors predecessors stop unit_chain unit_size chain_flops shortest_chain longest_chain scan_reverse_span
  array unset path_next
  array unset path_previous
  set last -1
  foreach id $path {
    set path_next($last) $id
    set path_previous($id) $last
    set last $id
  }
  set path_next($last) -1
  set path_previous(-1) $last

  set queue {}
  foreach id $path {
    if {[info exists stop($id)]} continue
    lappend queue $id
    set waiting($id) 1
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set first [lindex $queue $head]
    unset waiting($first)
    set best_gain 0

    # Runs of one to three units, moved as they are or reversed.
    set segment {}
    set size 0
    set forward 0
    set backward 0
    set last $first
    while {[llength $segment] < 3 && $last >= 0 && ![info exists stop($last)]} {
      if {[llength $segment]} {
        incr forward [link_length [lindex $segment end] $last]
        incr backward [link_length $last [lindex $segment end]]
      }
      lappend segment $last
      incr size $unit_size($last)
      set before $path_previous($first)
      set after $path_next($last)
      set removed [expr {[link_length $before $first] + [link_length $last $after] - [link_length $before $after]}]
      set places {}
      foreach left [concat $predecessors($first) -1] { lappend places $left $path_next($left) 0 }
      foreach right [concat $successors($last) -1] { lappend places $path_previous($right) $right 0 }
      if {$reverse && [llength $segment] > 1} {
        foreach left [concat $predecessors($last) -1] { lappend places $left $path_next($left) 1 }
        foreach right [concat $successors($first) -1] { lappend places $path_previous($right) $right 1 }
      }
      foreach {left right reversed} $places {
        if {$left in $segment || $right in $segment} continue
        set from $unit_chain($first)
        set to $unit_chain($left)
        if {$from != $to && ($chain_flops($from) - $size < $shortest_chain || $chain_flops($to) + $size > $longest_chain)} continue
        if {$reversed} {
          set gain [expr {$removed + $forward - $backward - [link_length $left $last] - [link_length $first $right] + [link_length $left $right]}]
        } else {
          set gain [expr {$removed - [link_length $left $first] - [link_length $last $right] + [link_length $left $right]}]
        }
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_move [list move $segment $left $right $size $reversed]
        }
      }
      set last $path_next($last)
    }

    # A piece that starts after the unit and ends on one of its nearest
    # successors is reversed, so that the unit links to that successor.
    set forward 0
    set backward 0
    set start $path_next($first)
    set previous -1
    set steps [expr {$reverse ? 0 : $scan_reverse_span}]
    for {set id $start} {$id >= 0 && ![info exists stop($id)] && $steps < $scan_reverse_span} {set id $path_next($id)} {
      if {$previous >= 0} {
        incr forward [link_length $previous $id]
        incr backward [link_length $id $previous]
      }
      set reach($id) [list $forward $backward]
      set previous $id
      incr steps
    }
    foreach target $successors($first) {
      if {$target == $start || ![info exists reach($target)]} continue
      lassign $reach($target) forward backward
      set after $path_next($target)
      set gain [expr {[link_length $first $start] + [link_length $target $after] + $forward \
        - [link_length $first $target] - [link_length $start $after] - $backward}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_move [list reverse $start $target $after]
      }
    }
    array unset reach
    if {$best_gain == 0} continue

    if {[lindex $best_move 0] eq "reverse"} {
      lassign $best_move kind start target after
      reverse_between $first $start $target $after
      set touched [list $first $start $target $after]
    } else {
      lassign $best_move kind segment left right size reversed
      set first_unit [lindex $segment 0]
      set last_unit [lindex $segment end]
      set before $path_previous($first_unit)
      set after $path_next($last_unit)
      relink $before $after
      if {$reversed} {
        reverse_between $left $first_unit $last_unit $right
      } else {
        relink $left $first_unit
        relink $last_unit $right
      }
      incr chain_flops($unit_chain($first_unit)) -$size
      incr chain_flops($unit_chain($left)) $size
      foreach id $segment { set unit_chain($id) $unit_chain($left) }
      set touched [list $before $after $left $right $first_unit $last_unit]
    }
    foreach id $touched {
      if {$id >= 0 && ![info exists stop($id)] && ![info exists waiting($id)]} {
        set waiting($id) 1
        lappend queue $id
      }
    }
  }

  set path {}
  for {set id $path_next(-1)} {$id >= 0} {set id $path_next($id)} { lappend path $id }
  return $path
}

proc find_neighbours {ids} {
  global successors predecessors scan_neighbours
  fill_grid $ids
  foreach id $ids {
    set successors($id) [nearest_units $id $scan_neighbours]
    set predecessors($id) {}
  }
  foreach id $ids {
    foreach other $successors($id) { lappend predecessors($other) $id }
  }
}

proc path_length {ids} {
  set length [link_length -1 [lindex $ids 0]]
  foreach from [lrange $ids 0 end-1] to [lrange $ids 1 end] { incr length [link_length $from $to] }
  incr length [link_length [lindex $ids end] -1]
}

# REORDER
# Once the chains are stitched, they are ordered again on the legal places.
# Each chain is traced back from its last flop, which the chain list names,
# through the buffers and inverters that repair may have put on its links.
# Lockup latches, codec pins, chain numbers and clocks stay as they are, and
# only the links that change are rewired.
proc is_scan_element {inst} {
  expr {[string match SDF* [[$inst getMaster] getName]] || [string match scan_lockup_* [$inst getName]]}
}

proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_driver {net} {
  while {[set pin [driver_pin $net]] ne ""} {
    set driver [$pin getInst]
    if {[is_scan_element $driver]} { return $driver }
    if {![is_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The loads behind a net, through buffers and inverters.
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      set loads [concat $loads [tree_loads [[[$iterm getInst] findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pins_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_xy $pin] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / max(1, [llength $pins])}] [expr {$y / max(1, [llength $pins])}]
}

proc pins_length {pins} {
  set length 0
  foreach {from to} $pins {
    lassign [pin_xy $from] x0 y0
    lassign [pin_xy $to] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc net_span {net} {
  if {$net eq "NULL"} { return 0 }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Mirrored about its own vertical axis, the flop keeps its place.
proc mirror {inst} {
  set box [$inst getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x + $x_min - [$box xMin]}] [expr {$y + $y_min - [$box yMin]}]
}

# FLIPS
# The placer's mirroring sees a link only where it widens a net's bounding
# box. A scan flop is mirrored where that shortens its links by more than it
# widens its D net. The links are those of the chain list, pin to pin.
proc mirror_scan_flops {} {
  global block flow_dir
  set links {}
  set previous ""
  set file [open $flow_dir/reports/scan_chains.txt]
  while {[gets $file line] >= 0} {
    if {![regexp {^chain (\d+) (flop|lockup) (\S+)} $line -> chain kind name]} continue
    set inst [$block findInst $name]
    if {$previous ne "" && $chain == $previous_chain} {
      set from [$previous findITerm [expr {[string match SDF* [[$previous getMaster] getName]] ? "QN" : "Q"}]]
      set to [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
      lappend links $from $to
      lappend link_pins($previous) $from $to
      lappend link_pins($inst) $from $to
    }
    set previous $inst
    set previous_chain $chain
  }
  close $file

  set flipped 0
  for {set round 0} {$round < 2} {incr round} {
    foreach {from to} $links {
      set inst [$to getInst]
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set d_net [[$inst findITerm D] getNet]
      set before [expr {[pins_length $link_pins($inst)] + [net_span $d_net]}]
      mirror $inst
      if {[pins_length $link_pins($inst)] + [net_span $d_net] < $before} {
        incr flipped
      } else {
        mirror $inst
      }
    }
  }
  puts "stitch: $flipped scan flops mirrored"
}

set stitched 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[[$inst findITerm SI] getNet] ne "NULL"} { set stitched 1 }
}
if {$stitched} {
  set tails {}
  set file [open $flow_dir/reports/scan_chains.txt]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) flop (\S+)} $line -> chain name]} { dict set tails $chain $name }
  }
  close $file
  if {[dict size $tails] != $scan_chains} { error "stitch: the chain list names [dict size $tails] chains, not $scan_chains" }
  set file [open $::env(NETLIST)]
  regexp {vsc_scan_codec\s+(\S+)\s*\(} [read $file] -> codec
  close $file

  # RUNS
  # A run is entered from its driver's net and ends on its end pins: the D
  # pin of a lockup latch, or the codec's pins on the chain's last flop.
  set runs {}
  set traced 0
  foreach chain [lsort -integer [dict keys $tails]] {
    set element [$block findInst [dict get $tails $chain]]
    if {$element eq "NULL"} { error "stitch: chain $chain ends on [dict get $tails $chain], which is not in the design" }
    set elements {}
    while {$element ne ""} {
      set elements [linsert $elements 0 $element]
      set input [expr {[string match SDF* [[$element getMaster] getName]] ? "SI" : "D"}]
      set element [scan_driver [[$element findITerm $input] getNet]]
    }
    set chain_flops($chain) 0
    set run_elements {}
    foreach element [linsert $elements end ""] {
      if {$element ne "" && ![string match scan_lockup_* [$element getName]]} {
        lappend run_elements $element
        continue
      }
      set run [llength $runs]
      set driver ""
      if {$run > 0 && [dict get [lindex $runs end] chain] == $chain} { set driver $latch }
      set end_pins {}
      foreach load [tree_loads [[[lindex $run_elements end] findITerm QN] getNet]] {
        set inst [$load getInst]
        if {$inst eq $element || ($element eq "" && [string match $codec/* [$inst getName]])} { lappend end_pins $load }
      }
      set ids {}
      set key ""
      foreach inst $run_elements {
        set this_key [lindex [unit_key $inst] 0]
        if {$this_key eq $key} {
          lset ids end end+1 $inst
        } else {
          lappend ids [list $inst]
        }
        set key $this_key
      }
      set ids [lmap members $ids { add_unit $members }]
      set previous run$run
      foreach id $ids {
        set unit_chain($id) $chain
        set unit_size($id) [llength $unit_members($id)]
        incr chain_flops($chain) $unit_size($id)
        set old_previous($id) $previous
        set previous $id
      }
      set run_net [[[lindex $run_elements 0] findITerm SI] getNet]
      lappend runs [dict create chain $chain domain [clock_root [[[lindex $run_elements 0] findITerm CLK] getNet]] \
        driver $driver net $run_net start [pin_xy [driver_pin $run_net]] end_pins $end_pins end [pins_centre $end_pins] \
        ids $ids last [lindex $ids end]]
      incr traced [llength $run_elements]
      set run_elements {}
      set latch $element
    }
  }
  if {$traced != $scan_flops} { error "stitch: $traced of $scan_flops scan flops traced in the chains" }
  set shortest_chain [expr {$scan_flops / $scan_chains - 1}]
  set longest_chain [expr {$shortest_chain + 4}]

  # ORDER
  # The runs of one clock, in chain order, form one path. Between two runs
  # stands a stop, entered at the end pins of the one and left from the
  # driver of the next, so that units can move from chain to chain.
  set length_before 0
  set length_after 0
  set domains [lsort -unique [lmap run $runs { dict get $run domain }]]
  foreach domain $domains {
    set path {}
    set domain_runs {}
    for {set run 0} {$run < [llength $runs]} {incr run} {
      if {[dict get [lindex $runs $run] domain] ne $domain} continue
      if {[llength $domain_runs]} {
        set id [array size unit_members]
        set unit_members($id) {}
        lassign [dict get [lindex $runs [lindex $domain_runs end]] end] in_x($id) in_y($id)
        lassign [dict get [lindex $runs $run] start] out_x($id) out_y($id)
        set stop($id) $run
        set unit_chain($id) [dict get [lindex $runs $run] chain]
        lappend path $id
      }
      lappend domain_runs $run
      set path [concat $path [dict get [lindex $runs $run] ids]]
    }
    set path_start [dict get [lindex $runs [lindex $domain_runs 0]] start]
    set path_end [dict get [lindex $runs [lindex $domain_runs end]] end]
    set unit_chain(-1) [dict get [lindex $runs [lindex $domain_runs 0]] chain]
    incr length_before [path_length $path]
    find_neighbours $path
    set path [improve_path $path]
    incr length_after [path_length $path]

    set run [lindex $domain_runs 0]
    set ids {}
    foreach id [concat $path -1] {
      if {$id >= 0 && ![info exists stop($id)]} {
        lappend ids $id
        continue
      }
      if {![llength $ids]} { error "stitch: a run of $domain lost all its flops" }
      lset runs $run [dict replace [lindex $runs $run] ids $ids]
      if {$id >= 0} { set run $stop($id) }
      set ids {}
    }
  }

  # REWIRE
  set report [open $flow_dir/reports/scan_chains.txt w]
  set rewired 0
  set loose_nets {}
  set flops 0
  for {set run 0} {$run < [llength $runs]} {incr run} {
    set chain [dict get [lindex $runs $run] chain]
    set domain [dict get [lindex $runs $run] domain]
    set driver [dict get [lindex $runs $run] driver]
    if {$driver ne ""} { puts $report "chain $chain lockup [$driver getName] $previous_domain $domain" }
    set previous run$run
    foreach id [dict get [lindex $runs $run] ids] {
      if {$old_previous($id) ne $previous} {
        set si [[lindex $unit_members($id) 0] findITerm SI]
        lappend loose_nets [[$si getNet] getName]
        $si disconnect
        $si connect [expr {$previous eq "run$run" ? [dict get [lindex $runs $run] net] : [[[lindex $unit_members($previous) end] findITerm QN] getNet]}]
        incr rewired
      }
      foreach inst $unit_members($id) {
        puts $report "chain $chain flop [$inst getName] $domain"
        incr flops
      }
      set previous $id
    }
    if {$previous ne [dict get [lindex $runs $run] last]} {
      set net [[[lindex $unit_members($previous) end] findITerm QN] getNet]
      foreach pin [dict get [lindex $runs $run] end_pins] {
        lappend loose_nets [[$pin getNet] getName]
        $pin disconnect
        $pin connect $net
      }
    }
    set previous_domain $domain
    if {$run == [llength $runs] - 1 || [dict get [lindex $runs [expr {$run + 1}]] chain] != $chain} {
      puts $report "chain $chain length $flops"
      set flops 0
    }
  }
  close $report

  # A buffer that repair put on a link may now drive nothing.
  set removed 0
  while {[llength $loose_nets]} {
    set net [$block findNet [lindex $loose_nets 0]]
    set loose_nets [lrange $loose_nets 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set pin [driver_pin $net]
    if {$pin eq "" || ![is_buffer [set buffer [$pin getInst]]]} continue
    lappend loose_nets [[[$buffer findITerm A] getNet] getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }

  puts [format "stitch: chains reordered on legal places, links %.0f um before and %.0f um after, %d links rewired, %d buffers removed" \
    [expr {$length_before / double([$block getDefUnits])}] [expr {$length_after / double([$block getDefUnits])}] $rewired $removed]
  return
}

# FIRST ORDER
# Chains are first ordered on the global placement. Within one clock the
# units form a single path, and the clocks are taken last first, so that each
# clock's path can end beside the first unit of the next. Runs are only moved
# here, not reversed: with reversals the incremental placement that follows
# came out 13 ps worse in setup.
set domain_units {}
set units {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [unit_key $inst] key stage
  dict lappend units $key [list $stage $inst]
}
dict for {key members} $units {
  set members [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
  set id [add_unit $members]
  set unit_domain($id) [clock_root [[[lindex $members 0] findITerm CLK] getNet]]
  dict lappend domain_units $unit_domain($id) $id
}

set domain_rank {core_clk 0 ring_clk 1 tck 2}
set domains {}
foreach domain [lsort [dict keys $domain_units]] {
  lappend domains [list [expr {[dict exists $domain_rank $domain] ? [dict get $domain_rank $domain] : 3}] $domain]
}
set domains [lmap pair [lsort -integer -index 0 $domains] { lindex $pair 1 }]

set ordered {}
set path_start {}
set path_end {}
set shortest_chain 0
set longest_chain 0
set chain_flops(0) 0
set unit_chain(-1) 0
foreach domain [lreverse $domains] {
  set ids [dict get $domain_units $domain]
  foreach id $ids {
    set unit_chain($id) 0
    set unit_size($id) [llength $unit_members($id)]
  }
  find_neighbours $ids
  set path [improve_path [nearest_path $ids] 0]
  set ordered [concat $path $ordered]
  set path_end [list $in_x([lindex $path 0]) $in_y([lindex $path 0])]
}

# CHAINS
# Runs of the order of nearly equal length. A synchronizer may end a chain
# up to two flops long.
set total 0
foreach id $ordered { incr total [llength $unit_members($id)] }
set chain 0
set filled 0
set link_total 0
set previous_unit -1
set path_end {}
foreach id $ordered {
  if {$chain < $scan_chains - 1 && $filled >= round(($chain + 1) * $total / double($scan_chains))} {
    incr chain
    set previous_unit -1
  }
  incr link_total [link_length $previous_unit $id]
  foreach inst $unit_members($id) { lappend chain_links($chain) [list $inst $unit_domain($id)] }
  incr filled [llength $unit_members($id)]
  set previous_unit $id
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain_links($chain) }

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
puts [format "stitch: %d flops in %d chains, %d lockup latches, links between units %.0f um" $total $scan_chains $lockups [expr {$link_total / double([$block getDefUnits])}]]

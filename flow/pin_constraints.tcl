# PIN SIDES
# Ports are found by name and set on the edges of the data flow: primitives
# and preemption west, AXI east, ring, TAP, scan and test control north.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double([microns 1])}]

proc ports_like {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  return [lsort -dictionary $found]
}

proc north {from to patterns} {
  set x0 [format %.3f [expr {$from * $::die_width}]]
  set x1 [format %.3f [expr {$to * $::die_width}]]
  set_io_pin_constraint -pin_names [ports_like $patterns] -region top:$x0-$x1
}

set_io_pin_constraint -pin_names [ports_like {prim_* preempt_*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {axi_*}] -region right:*
north 0.10 0.20 {tck trst_n tap_*}
north 0.22 0.40 {scan_* test_mode test_bypass}
north 0.48 0.52 {core_clk core_rst_n}
north 0.56 0.62 {ring_node_id*}
north 0.62 0.64 {ring_clk ring_rst_n}
north 0.64 0.92 {ring_in_* ring_out_*}

# HOLD CHECKS THAT NO SHIFT USES
# With scan_en high every scan flop takes SI, but the kit's scan flop keeps a
# D hold check that does not depend on SE. Its functional D paths from
# another clock, and the D paths of the plain flops off the chains (the TAP
# and its synchronizer first stages), carry no shift data, so their hold is
# not checked here and their setup keeps its bound. SI pins and the lockup
# latches keep every check.
set clocks {core_clk ring_clk tck}
foreach capture $clocks {
  set data {}
  foreach flop [all_registers -clock $capture -edge_triggered -cells] {
    lappend data [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  }
  set launch [lsearch -all -inline -not -exact $clocks $capture]
  # Functional D of a flop from another clock: a scan flop takes SI in shift,
  # and a plain flop is off the chains.
  set_false_path -hold -from [get_clocks $launch] -to $data
}

# scan_en changes only between shifts, which the shift bench asserts at every
# edge of each clock. Its hold into the ring's registers, whose clock the
# port is not timed against, is not checked, so that it does not bind the
# skew. The resets' paths into another clock end at D pins, cut above.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]

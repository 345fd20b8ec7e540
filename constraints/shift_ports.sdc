# TESTER TIMING
# In the shift modes the tester drives every input and strobes every output
# with the scan pins' timing, on its one shift clock, which reaches all three
# clock pins. Each port is timed against the clock of the registers that it
# serves, so that no port path crosses into another domain: the ring ports
# against ring_clk, the TAP ports against tck and the rest, the core reset and
# the test controls included, against core_clk. TDO leaves on the falling edge
# of tck, as in the functional modes.

# The TAP reset, the ring reset and the ring's node number are timed against
# the clocks of the registers that they serve, so that a skew between the
# clock pins moves them with those registers. The layout's shift repair rounds
# read them against core_clk, as the layout was released (flow/eco.tcl).
set core_names {core_rst_n prim_* preempt_req axi_* scan_* test_*}
set ring_names {ring_in_valid ring_in_data[*]}
set tap_names {tap_tms tap_tdi}
if {[info exists ::shift_as_released]} {
  lappend core_names ring_rst_n trst_n ring_node_id[*]
} else {
  lappend ring_names ring_rst_n ring_node_id[*]
  lappend tap_names trst_n
}
set core_inputs [get_ports $core_names -filter "direction == input"]
set core_outputs [get_ports {prim_* preempt_ack axi_* scan_*} -filter "direction == output"]
set ring_inputs [get_ports $ring_names]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
foreach {clock inputs outputs} [list core_clk $core_inputs $core_outputs ring_clk $ring_inputs $ring_outputs] {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
set outside [at_mean_arrival tck]
set tap_inputs [get_ports $tap_names]
set_input_delay {*}$outside -max 4000 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -clock_fall -max 4000 [get_ports tap_tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tap_tdo]

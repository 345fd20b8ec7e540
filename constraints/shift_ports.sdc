# TESTER TIMING
# In the shift modes the tester drives every input and strobes every output
# with the scan pins' timing, on its one shift clock, which reaches all three
# clock pins. Each port is timed against the clock of the registers that it
# serves, so that no port path crosses into another domain: the ring ports
# against ring_clk, the TAP ports against tck and the rest, resets and test
# controls included, against core_clk. TDO leaves on the falling edge of tck,
# as in the functional modes.
set core_inputs [get_ports {core_rst_n ring_rst_n trst_n prim_* preempt_req axi_* ring_node_id[*] scan_* test_*} -filter "direction == input"]
set core_outputs [get_ports {prim_* preempt_ack axi_* scan_*} -filter "direction == output"]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
foreach {clock inputs outputs} [list core_clk $core_inputs $core_outputs ring_clk $ring_inputs $ring_outputs] {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 4000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -clock_fall -max 4000 [get_ports tap_tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tap_tdo]

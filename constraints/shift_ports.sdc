# TESTER TIMING
# In the shift modes the tester drives every input and strobes every output
# with the scan pins' timing, on its one shift clock.
set outside [at_mean_arrival core_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

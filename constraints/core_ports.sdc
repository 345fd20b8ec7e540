# PRIMITIVE LINK AND PREEMPTION
set outside [at_mean_arrival core_clk]
set prim_inputs [get_ports {prim_valid prim_data[*] preempt_req}]
set prim_outputs [get_ports {prim_ready preempt_ack}]
set_input_delay {*}$outside -max 300 $prim_inputs
set_input_delay {*}$outside -min 0 $prim_inputs
set_output_delay {*}$outside -max 300 $prim_outputs
set_output_delay {*}$outside -min 0 $prim_outputs

# AXI MASTER
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 400 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 400 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

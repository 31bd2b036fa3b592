# AXI4-Lite registers

set outside [at_mean_arrival clk_reg]
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$outside -max 7.7 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 7.7 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

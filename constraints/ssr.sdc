# SSR replies

# Time the SSR port
set outside [at_mean_arrival ssr_clk]
set ssr_inputs [get_ports {ssr_valid ssr_data*}]
set_input_delay {*}$outside -max 20.0 $ssr_inputs
set_input_delay {*}$outside -min 0.0 $ssr_inputs
set_output_delay {*}$outside -max 20.0 [get_ports ssr_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ssr_ready]

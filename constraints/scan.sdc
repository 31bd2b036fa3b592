# Scan chains

# Give the ports their shift budget in shift and a nominal one in func
# The ports carry no traffic in func, but they stay constrained there, and the
# 10 ns shift budget would not fit the 8.51 ns core period.
if {$mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 2.0
}

# Time chains 0 to 6 against clk
# The stitching gives ssr_clk a chain of its own, chain 7, so that no chain
# crosses between ssr_clk and the core clocks.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_budget $core_chains
set_input_delay {*}$outside -min 0.0 $core_chains
set_output_delay {*}$outside -max $scan_budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Time chain 7 against ssr_clk
set outside [at_mean_arrival ssr_clk]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

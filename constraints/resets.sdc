# Resets

set resets [get_ports {rst_n ssr_rst_n}]
# rst_n clears asynchronously and is released through a synchronizer in each domain, and ssr_rst_n
# enters only synchronizers. Their paths are therefore held to one clk period instead of being timed to a clock.
set_max_delay $clk_period -ignore_clock_latency -from $resets
# With no clock behind them there is no hold check to make.
set_false_path -hold -from $resets

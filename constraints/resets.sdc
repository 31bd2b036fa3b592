# Resets

set resets [get_ports {rst_n ssr_rst_n}]
# Both resets assert asynchronously and are released through synchronizers in each domain.
# Their paths are therefore held to one clk period instead of being timed to a clock.
set_max_delay $clk_period -ignore_clock_latency -from $resets
# With no clock behind them there is no hold check to make.
set_false_path -hold -from $resets

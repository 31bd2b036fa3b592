# Ondes-PLX: the specification's limits for the block (one level, flat).
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 2.5                  # static drop per rail at the sustained workload

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 stays with the chip

[timing]
max_slew_ns = 1.0                  # long-life set-up: data transition limit (clock nets 0.5 ns in the SDC)

# Clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz core clock
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 17.02                  # 58.75 MHz register clock, core clock divided by two
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ssr_clk"]
modes = ["func"]
period_ns = 50.0                   # 20 MHz SSR clock, asynchronous
uncertainty_ns = [0.05, 0.26]

# Clocks in scan shift
[[timing.clock]]
name = ["clk", "clk_reg", "ssr_clk"]
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets of the functional ports, held in both modes
[[timing.port]]
name = ["s_video_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["m_plot_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "shift"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

[[timing.port]]
name = ["ssr_valid", "ssr_ready", "ssr_data"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Port budgets in scan shift
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput: one range cell every two cycles through a dwell (LANES = 4)
[[goal]]
figure = "bench_cycles_per_range_cell"
max = 2.0

# Outline at RTL freeze: the L outline sized for 52% starting utilization,
# bounding box 2,602.56 x 1,629.18 um (notch 911.04 x 653.94 um left out)
[[goal]]
figure = "die_area_um2"
max = 4241000

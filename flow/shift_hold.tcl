# Scan shift hold

source flow/common.tcl
load_clocked_stage cts shift

# Repair shift hold
# Shift runs at 20 MHz with over 20 ns of setup slack, so only hold needs work here. The scan outputs
# count from the mean clk arrival, which the shorter ssr_clk tree reaches early.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.05

# Legalize
detailed_placement
check_placement -verbose

# Report the slack
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage shift_hold

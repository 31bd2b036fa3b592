# Routing

source flow/common.tcl
load_clocked_stage shift_hold func

# Route globally at the derated capacity, with clock trunks on Metal4 and Metal5
file mkdir $pnr_dir/reports
measured_global_route route_first -verbose

# Repair timing on the global routes
# Hold is repaired to zero slack, and the router's own padding of narrowly met endpoints is left out (the
# margin just under zero). The repair stage after routing mends what extraction reads differently.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin -0.001
detailed_placement
measured_global_route route_repaired -end_incremental
estimate_parasitics -global_routing
timing_classes $pnr_dir/reports/route_estimate.classes

# Repair antennas, fill and route in detail
fill_and_route route
write_stage_metrics route

save_stage route

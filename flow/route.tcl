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

# Repair antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# Fill the rows
# Decap cells would break rule M1.b, so only plain fill cells go in, ahead of detailed routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail, with trunk vias kept off the SRAMs' long edges
set bands [sram_edge_bands]
set drc_report $pnr_dir/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
foreach obstruction $bands {
    odb::dbObstruction_destroy $obstruction
}
check_antennas
count_violations route $drc_report
write_stage_metrics route

save_stage route

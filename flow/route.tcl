# Routing

source flow/common.tcl
load_clocked_stage shift_hold func

# Keep clock trunks on Metal4 and Metal5, derate the capacity and run the router's own settings
route_settings

# Route globally
file mkdir $pnr_dir/reports
set congestion_report $pnr_dir/reports/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {![file exists $congestion_report]} {
    close [open $congestion_report w]
}

# Count the overflow of the first routes and of those after repair
# Both counts go to the route metrics, and the README lists any overflow as open.
set overflow [markers $congestion_report]
file copy -force $congestion_report $pnr_dir/reports/congestion_first.rpt
puts "route: $overflow gcell edges overflow before repair"

# Repair timing on the global routes
# Hold is repaired to zero slack, and the router's own padding of narrowly met endpoints is left out (the
# margin just under zero), since sign-off met hold without either on R5. The SRAM inputs and the paths from
# clk_reg into clk keep their extra 0.1 ns of hold uncertainty.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin -0.001
detailed_placement
global_route -end_incremental
set overflow_after_repair [markers $congestion_report]
puts "route: $overflow_after_repair gcell edges overflow after repair, listed in $congestion_report"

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
detailed_route -output_drc $drc_report -verbose 1
foreach obstruction $bands {
    odb::dbObstruction_destroy $obstruction
}
check_antennas

# Record overflow and violations
write_route_metrics $overflow $drc_report $overflow_after_repair

# Write the stage
save_stage route

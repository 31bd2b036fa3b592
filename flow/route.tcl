# Routing

source flow/common.tcl
load_routed_stage cts func

set block [ord::get_db_block]

# Route globally
# Metal2 and Metal3 give up the most capacity, since crowding them slows detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $pnr_dir/reports/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# Fill the rows before detailed routing
# Decap cells would break rule M1.b, so only plain fill cells go in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail
set drc_report $pnr_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
check_antennas

# Count what is left of the router's violations
set violations 0
if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]]
}
puts "route: $violations routing violations"

save_stage route

# Write the final database and DEF ahead of any extraction
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def

# Routing

source flow/common.tcl
load_clocked_stage shift_hold func

# Count the markers in a router report
proc markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set file [open $path]
    set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
    close $file
    return $count
}

# Route globally
# Capacity is not derated. The bank channel and the strip west of the history RAMs overflow any derated
# grid, and the detailed router closes them as they are.
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set congestion_report $pnr_dir/reports/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose

# Stop on overflow
set overflow [markers $congestion_report]
if {$overflow} {
    error "route: $overflow gcell edges overflow, listed in $congestion_report"
}

# Repair timing on the global routes
# Hold is repaired with 0.1 ns in hand, because the estimates read hold at the SRAM inputs up to 0.07 ns
# better than extraction does.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Repair antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# Fill the rows
# Decap cells would break rule M1.b, so only plain fill cells go in, ahead of detailed routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail
set drc_report $pnr_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
check_antennas

# Record overflow and violations
set violations [markers $drc_report]
puts "route: $violations routing violations"
set metrics [open $pnr_dir/reports/route.metrics w]
puts $metrics "overflow $overflow"
puts $metrics "violations $violations"
close $metrics

# Write the stage and the final views
save_stage route
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def

# Placed timing report

source flow/common.tcl
set mode $::env(PNR_MODE)
load_stage place $mode slow
planned_sram_arrivals
estimate_parasitics -placement

# Hold both modes to 5 % of the functional core period of the grade that the layout is built for
set core_period $::env(PLX_CLK_PERIOD)
set limit [expr {-0.05 * $core_period}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set verdict [expr {$worst >= $limit ? "met" : "missed"}]
set summary [format "%s: worst setup slack %.3f ns at the slow corner, limit %.3f ns, %s" $mode $worst $limit $verdict]
puts "report: $summary"

# Write the worst slack and the worst paths of the mode at the slow corner
set report $pnr_dir/reports/timing_$mode.rpt
report_tns > $report
report_worst_slack -max -digits 3 >> $report
report_checks -path_delay max -format end -group_path_count 40 -sort_by_slack -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set file [open $report a]
puts $file $summary
close $file

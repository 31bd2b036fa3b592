# Block timing beside its model, one mode and corner

source flow/views_common.tcl
set corner $::env(VIEWS_CORNER)
# The constraints set a mode of their own, so this name must differ
set views_mode $::env(VIEWS_MODE)

# Time the routed block as its model was written
load_timed_block $corner $::env(VIEWS_SDC)

# Report each port's worst late and early path
set report $::env(VIEWS_WORK)/compare_${views_mode}_$corner.rpt
set crossing $::env(VIEWS_WORK)/crossing_${views_mode}_$corner.rpt
close [open $report w]
close [open $crossing w]
foreach port $::env(VIEWS_COMPARE_PORTS) {
    set direction [get_property [get_ports $port] direction]
    foreach check {max min} {
        if {$direction eq "input"} {
            report_checks -from [get_ports $port] -path_delay $check -format full -digits 4 >> $report
        } else {
            report_checks -to [get_ports $port] -path_delay $check -format full -digits 4 >> $report
        }
    }
}

# Report the worst paths between clk and clk_reg, both ways, registers only
# Port paths are left out, since their budgets count from the mean arrival and not from the other clock.
foreach {from to} {clk clk_reg clk_reg clk} {
    set launch [all_registers -clock $from -clock_pins]
    set capture [concat [all_registers -clock $to -data_pins] [all_registers -clock $to -async_pins]]
    foreach check {max min} {
        report_checks -from $launch -to $capture -path_delay $check -format full -digits 4 >> $crossing
    }
}
puts "views: $views_mode $corner block paths in $report and $crossing in [expr {[clock seconds] - $start}] s"

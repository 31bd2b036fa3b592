# Hold between clk and clk_reg on the routed layout

source flow/common.tcl
set ::clock_tree_built 1
load_stage final none fast
read_sdc $::env(PNR_CROSSING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PNR_CROSSING_SPEF)

# Ask each crossing for the floor of the promised window, timed as the views time it
# The views' constraints leave the port drivers out, so neither margin of the flow applies here.
set_clock_uncertainty -hold [clock_pair_hold_floor early] -from [get_clocks clk_reg] -to [get_clocks clk]
set_clock_uncertainty -hold [clock_pair_hold_floor late] -from [get_clocks clk] -to [get_clocks clk_reg]

# Report each crossing, and stop if either misses
set report [open $pnr_dir/reports/crossing_hold.rpt w]
set failed 0
foreach {from to side} {clk_reg clk early clk clk_reg late} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min]
    if {![llength $paths]} {
        error "crossing hold: no hold path from $from to $to"
    }
    set slack [get_property [lindex $paths 0] slack]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    set line [format "%s to %s: hold slack %.3f ns over %.2f ns at the fast corner, at %s" $from $to $slack \
        [clock_pair_hold_floor $side] $end]
    puts $report $line
    puts "crossing hold: $line"
    if {$slack < 0} {
        set failed 1
    }
}
close $report
if {$failed} {
    error "crossing hold: a crossing between clk and clk_reg keeps less than its floor"
}

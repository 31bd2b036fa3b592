# Crossings between clk and clk_reg on the routed layout

source flow/common.tcl
set check $::env(PNR_CROSSING_CHECK)
set corner [dict get {hold fast setup slow} $check]
set ::clock_tree_built 1
load_stage final none $corner
read_sdc $::env(PNR_CROSSING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PNR_CROSSING_SPEF)

# Ask each crossing for the floor of the promised window, timed as the views time it
# The views' constraints leave the port drivers out, so neither margin of the flow applies here. Hold
# is timed at the fast corner and setup at the slow one, each in a session of its own.
if {$check eq "hold"} {
    set floors [dict create early [clock_pair_hold_floor early] late [clock_pair_hold_floor late]]
    set_clock_uncertainty -hold [dict get $floors early] -from [get_clocks clk_reg] -to [get_clocks clk]
    set_clock_uncertainty -hold [dict get $floors late] -from [get_clocks clk] -to [get_clocks clk_reg]
    set ways {clk_reg clk early clk clk_reg late}
    set side min
} else {
    set floors [dict create early [clock_pair_setup_floor early] late [clock_pair_setup_floor late]]
    set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + [dict get $floors early]}] \
        -from [get_clocks clk] -to [get_clocks clk_reg]
    set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + [dict get $floors late]}] \
        -from [get_clocks clk_reg] -to [get_clocks clk]
    set ways {clk clk_reg early clk_reg clk late}
    set side max
}

# Report each crossing, and stop if either misses
set report [open $pnr_dir/reports/crossing_$check.rpt w]
set failed 0
foreach {from to edge} $ways {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
    if {![llength $paths]} {
        error "crossing $check: no $check path from $from to $to"
    }
    set slack [get_property [lindex $paths 0] slack]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    set line [format "%s to %s: %s slack %.3f ns over %.2f ns at the %s corner, at %s" $from $to $check $slack \
        [dict get $floors $edge] $corner $end]
    puts $report $line
    puts "crossing $check: $line"
    if {$slack < 0} {
        set failed 1
    }
}
close $report
if {$failed} {
    error "crossing $check: a crossing between clk and clk_reg keeps less than its floor"
}

# Stage summary table

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports

# Read the figures that a stage left behind
proc figures {path} {
    set found {}
    if {[file exists $path]} {
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            dict set found {*}$line
        }
        close $file
    }
    return $found
}

proc stage_time {stage} {
    set path $::pnr_dir/logs/$stage.log
    if {[file exists $path]} {
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp "$stage: done in (\\d+) s" $text -> seconds]} {
            return "$seconds s"
        }
    }
    return -
}

# Write one line a stage
set file [open $reports/summary.txt w]
set format "%-7s %12s %12s %12s %12s %9s %6s %13s %8s"
puts $file [format $format stage setup_func hold_func setup_shift hold_shift overflow drc cell_area_um2 time]
foreach stage $::env(PNR_SUMMARY_STAGES) {
    set slacks {}
    set area -
    foreach mode {func shift} {
        foreach check {setup hold} {
            set values [figures $reports/slack/${stage}_${mode}_$check.txt]
            lappend slacks [expr {[dict exists $values slack] ? [dict get $values slack] : "-"}]
            if {[dict exists $values area]} {
                set area [dict get $values area]
            }
        }
    }
    set metrics [figures $reports/$stage.metrics]
    set overflow [expr {[dict exists $metrics overflow] ? [dict get $metrics overflow] : "-"}]
    set drc [expr {[dict exists $metrics violations] ? [dict get $metrics violations] : "-"}]
    puts $file [format $format $stage {*}$slacks $overflow $drc $area [stage_time $stage]]
}
close $file
puts "summary: written to $reports/summary.txt"

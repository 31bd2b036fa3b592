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
# Overflow and violations add up over every global and detailed route of the stage.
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
    set metrics {}
    foreach path [lsort [glob -nocomplain $reports/$stage.metrics $reports/${stage}_\[0-9\]*.metrics]] {
        set metrics [dict merge $metrics [figures $path]]
    }
    set overflow -
    set drc -
    dict for {key value} $metrics {
        if {[string match overflow_* $key]} {
            set overflow [expr {$overflow eq "-" ? $value : $overflow + $value}]
        } elseif {[string match violations_* $key]} {
            set drc [expr {$drc eq "-" ? $value : $drc + $value}]
        }
    }
    puts $file [format $format $stage {*}$slacks $overflow $drc $area [stage_time $stage]]
}
close $file
puts "summary: written to $reports/summary.txt"

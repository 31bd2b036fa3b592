# Repair rounds on extracted parasitics

set pnr_dir $::env(PNR_DIR)
set rounds $::env(PNR_REPAIR_ROUNDS)
set command $::env(PNR_COMMAND)
set cap_scales $::env(PNR_REPAIR_CAP_SCALES)
set start [clock seconds]

# Run one session of the P&R tool, and stop with its log's end if it fails
proc session {log script settings} {
    if {[catch {exec env {*}$settings {*}$::command -log $log $script > /dev/null 2>@1} result]} {
        set file [open $log]
        set lines [lrange [split [read $file] \n] end-15 end]
        close $file
        error "repair: $script failed, see $log\n[join $lines \n]"
    }
}

# Extract a database as the views do, in a session that writes no database, and scale each corner
proc extract {stage folder} {
    file mkdir $folder
    session $folder/extract.log flow/views_extract.tcl \
        [list VIEWS_ODB=$::pnr_dir/$stage.odb VIEWS_WORK=$folder VIEWS_DIR=$folder]
    foreach {corner scale} $::cap_scales {
        exec python3 flow/views_spef.py $folder/ondes_plx_nominal.spef --corner $corner --cap-scale $scale \
            -o $folder/ondes_plx_$corner.spef
    }
}

# Time a database on its parasitics, and repair and route it unless it is clean or only measured
proc repair_round {round stage folder {measure_only 0}} {
    file delete $::pnr_dir/repair_$round.odb
    set settings [list PNR_REPAIR_ROUND=$round PNR_REPAIR_INPUT=$stage PNR_REPAIR_SPEF=$folder]
    if {$measure_only} {
        lappend settings PNR_REPAIR_MEASURE_ONLY=1
    }
    session $::pnr_dir/logs/repair_$round.log flow/repair.tcl $settings
    set file [open $::pnr_dir/reports/repair_$round.figures]
    set figures [string trim [read $file]]
    close $file
    if {![dict exists $figures setup] || ![dict exists $figures hold] || ![dict exists $figures clean]} {
        error "repair: round $round wrote no figures"
    }
    return $figures
}

# Rank figures by limit violations, then by the sum of setup and hold misses
proc misses {figures} {
    list [expr {[dict get $figures slew] + [dict get $figures load]}] \
        [expr {max(0.0, -[dict get $figures setup]) + max(0.0, -[dict get $figures hold])}]
}

proc better {new old} {
    lassign [misses $new] new_limits new_slack
    lassign [misses $old] old_limits old_slack
    expr {$new_limits < $old_limits || ($new_limits == $old_limits && $new_slack < $old_slack - 0.001)}
}

# Repeat while a round gains
# Each round times its input; a round whose repair did not gain on its own input is undone.
set stage route
set history {}
for {set round 1} {$round <= $rounds + 1} {incr round} {
    set folder $pnr_dir/repair/$round
    extract $stage $folder
    set figures [repair_round $round $stage $folder [expr {$round > $rounds}]]
    lappend history [list $round $stage $figures]
    puts "repair: round $round, $stage: $figures"
    if {$round > 1 && ![better $figures [lindex $history end-1 2]]} {
        set stage [lindex $history end-1 1]
        puts "repair: round [expr {$round - 1}] gained nothing, so $stage stands"
        break
    }
    if {[dict get $figures clean] || $round > $rounds} {
        break
    }
    set stage repair_$round
}

# Write the chosen database as the stage, and the record of the rounds
foreach suffix {odb def} {
    file copy -force $pnr_dir/$stage.$suffix $pnr_dir/repair.$suffix
}
set report [open $pnr_dir/reports/repair.rpt w]
puts $report "# round, database timed, setup and hold (ns, worst over both corners), slew and load violations,"
puts $report "# then setup and hold at the slow corner and at the fast one"
foreach entry $history {
    lassign $entry round timed figures
    puts $report [format "%d %s %s %s %d %d %s %s %s %s" $round $timed [dict get $figures setup] [dict get $figures hold] \
        [dict get $figures slew] [dict get $figures load] [dict get $figures setup_slow] [dict get $figures hold_slow] \
        [dict get $figures setup_fast] [dict get $figures hold_fast]]
}
puts $report "# taken: $stage, in [expr {[clock seconds] - $start}] s"
close $report
puts "repair: $stage taken as the repaired layout"
puts "repair: done in [expr {[clock seconds] - $start}] s"

# Repair on extracted parasitics

source flow/common.tcl
set round $::env(PNR_REPAIR_ROUND)
set input $::env(PNR_REPAIR_INPUT)
set spef_dir $::env(PNR_REPAIR_SPEF)
load_clocked_stage $input func

# Read the extracted parasitics of each corner
# They come from a session that wrote no database, so that the router's patches stay in this one.
foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/ondes_plx_$corner.spef
}

# Measure setup and hold at each corner, and the slew and load limits
proc repair_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
            dict set figures ${check}_$corner [format %.3f $slack]
        }
    }
    dict set figures setup [expr {min([dict get $figures setup_slow], [dict get $figures setup_fast])}]
    dict set figures hold [expr {min([dict get $figures hold_slow], [dict get $figures hold_fast])}]
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures load [sta::max_capacitance_violation_count]
    return $figures
}
set before [repair_figures]
dict set before clean [expr {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 \
    && [dict get $before slew] == 0 && [dict get $before load] == 0}]
timing_classes $pnr_dir/reports/repair_$round.classes
puts "repair: round $round on $input, before: $before"
set figures [open $pnr_dir/reports/repair_$round.figures w]
puts $figures $before
close $figures
if {[dict get $before clean] || [info exists ::env(PNR_REPAIR_MEASURE_ONLY)]} {
    exit
}

# Repair slew and load first, then setup, then hold with setup kept in hand
# Sizing and buffering only: a later setup or slew repair could undo hold, so hold comes last.
remove_fillers
route_settings
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -setup_margin 0.05 -hold_margin -0.001 -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose
measured_global_route repair_$round -end_incremental

# Repair antennas, fill and route in detail
fill_and_route repair_$round
write_stage_metrics repair_$round

save_stage repair_$round

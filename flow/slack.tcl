# Stage slack

source flow/common.tcl
set stage $::env(PNR_STAGE)
set mode $::env(PNR_MODE)
set check $::env(PNR_CHECK)

# Open the stage at one corner
# Setup is timed at the slow corner and hold at the fast one, each in a session of its own.
set corner [dict get {setup slow hold fast} $check]
if {$stage in {place stitch}} {
    load_stage $stage $mode $corner
} else {
    load_clocked_stage $stage $mode $corner
}
if {$stage in {route repair trunk_eco}} {
    # Timing sees the extracted wires only once they are read back from a SPEF file.
    set spef $pnr_dir/spef/${stage}_${mode}_$corner.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Write the worst slack and the worst paths
set side [dict get {setup max hold min} $check]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set name $pnr_dir/reports/slack/${stage}_${mode}_$check
file mkdir [file dirname $name]
report_checks -path_delay $side -format end -group_path_count 20 -sort_by_slack -digits 3 > $name.rpt
report_checks -path_delay $side -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $name.rpt
set file [open $name.txt w]
puts $file [format "slack %.3f" $worst]

# Add the cell area
# Fill cells and macros are left out.
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts $file [format "area %.0f" $area]
close $file
puts [format "slack: %s %s %s at the %s corner: %.3f ns" $stage $mode $check $corner $worst]

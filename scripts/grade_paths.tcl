# Timing of a routed layout at a grade's clock, with sign-off's parasitics
# One mode and corner a session, as sign-off times them. GRADE_PERIOD sets clk's period
# (PLX_CLK_PERIOD of the constraints). Writes the worst endpoints, each SRAM's read paths
# with their clock paths, the SRAM input paths, and the worst paths of named classes.

set report $::env(GRADE_REPORT)
lassign $::env(GRADE_RUN) mode corner
set ::env(PLX_CLK_PERIOD) $::env(GRADE_PERIOD)

# Read the layout, one mode and corner a session as sign-off times it
source flow/read_views.tcl
set side [read_routed_timing $::env(GRADE_DEF) $::env(GRADE_SPEF_DIR) $mode $corner 1]

set out [open $report w]
proc say {text} {
    puts $::out $text
}
proc path_line {label path} {
    if {![llength $path]} {
        say [format "%-44s none" $label]
        return
    }
    set path [lindex $path 0]
    say [format "%-44s %8.3f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

say "grade: clk $::env(GRADE_PERIOD) ns, mode $mode, corner $corner ($side), layout $::env(GRADE_DEF)"
say "worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ns"

# Each SRAM's read paths (by output pin group) and input paths
say "\n== SRAM paths: worst slack from the read data pins, and into the input pins"
set srams {}
foreach inst [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        lappend srams [get_full_name $inst]
    }
}
foreach sram [lsort $srams] {
    foreach port {A B} {
        set dout [get_pins -quiet $sram/${port}_DOUT*]
        if {[llength $dout]} {
            path_line "$sram ${port}_DOUT" [find_timing_paths -through $dout -path_delay $side -group_path_count 1]
        }
        set inputs [get_pins -quiet [list $sram/${port}_ADDR* $sram/${port}_DIN* $sram/${port}_MEN \
            $sram/${port}_WEN $sram/${port}_REN $sram/${port}_BM*]]
        if {[llength $inputs]} {
            path_line "$sram ${port} inputs" [find_timing_paths -to $inputs -path_delay $side -group_path_count 1]
        }
    }
}

# Named classes
say "\n== classes"
foreach {label from} {
    m_plot_tready {get_ports m_plot_tready}
    s_video_tlast {get_ports s_video_tlast}
    s_video_tvalid {get_ports s_video_tvalid}
    s_video_tdata {get_ports s_video_tdata*}
    s_axil_inputs {get_ports s_axil_*}
} {
    path_line $label [find_timing_paths -from [eval $from] -path_delay $side -group_path_count 1]
}

# Worst endpoints
say "\n== worst endpoints"
foreach path [find_timing_paths -path_delay $side -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
    say [format "%8.3f  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $out

# Full paths of the worst read of each SRAM and of the classes, with their clock paths
set full [file rootname $report].paths
foreach sram [lsort $srams] {
    foreach port {A B} {
        set dout [get_pins -quiet $sram/${port}_DOUT*]
        if {[llength $dout]} {
            report_checks -through $dout -path_delay $side -format full_clock_expanded -digits 3 \
                -fields {slew cap fanout} >> $full
        }
    }
}
foreach port {m_plot_tready s_video_tlast s_video_tvalid} {
    report_checks -from [get_ports $port] -path_delay $side -format full_clock_expanded -digits 3 \
        -fields {slew cap fanout} >> $full
}
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $full
puts "grade_paths: $report"

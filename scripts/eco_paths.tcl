# Timing through named pins

set pins $::env(ECO_PATHS_PINS)
lassign $::env(ECO_PATHS_RUN) mode corner

# Read the layout, one mode and corner a session as sign-off times it
source flow/read_views.tcl
set side [read_routed_timing $::env(ECO_PATHS_DEF) $::env(ECO_PATHS_SPEF_DIR) $mode $corner]

# Report the worst path from a register through each pin
# Sign-off times the paths from input ports against budgets that it moves along the clock tree, which
# this session does not, so those are left to sign-off's own port checks.
foreach pin $pins {
    set path [find_timing_paths -from [all_registers -clock_pins] -through [get_pins $pin] -path_delay $side \
        -group_path_count 1]
    if {![llength $path]} {
        puts "PATH $mode $corner $side $pin none"
        continue
    }
    set path [lindex $path 0]
    puts [format "PATH %s %s %s %s %.3f %s %s" $mode $corner $side $pin [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Timing through the ECO's cells

set def_file $::env(ECO_PATHS_DEF)
set spef_dir $::env(ECO_PATHS_SPEF_DIR)
set pins $::env(ECO_PATHS_PINS)
lassign $::env(ECO_PATHS_RUN) mode corner
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters $::env(PNR_MACROS)
set views {
    slow {slow_1p08V_125C slow_1p08V_125C max}
    fast {fast_1p32V_m40C fast_1p32V_m55C min}
}
lassign [dict get $views $corner] cell_view macro_view side

# Read the layout, one mode and corner a session as sign-off times them
source flow/read_views.tcl
read_views
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_view.lib
}
read_def $def_file
read_sdc constraints/ondes_plx_$mode.sdc
set_propagated_clock [all_clocks]

# Take sign-off's parasitics of the corner
set spef $spef_dir/$cell_view.spef
if {![file readable $spef]} {
    puts "ERROR: $spef not found"
    exit 1
}
read_spef $spef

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

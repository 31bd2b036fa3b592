# Clock arrivals of the port budgets

source flow/views_common.tcl
# The constraints set a mode of their own, so this name must differ
set views_mode $::env(VIEWS_MODE)
set corners {slow fast}

# Time the routed block at both corners with their parasitics
read_corner_libraries $corners
read_db $::env(VIEWS_ODB)
foreach corner $corners {
    read_spef -corner $corner $views_dir/ondes_plx_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the reference of each clock's port budgets
# The pin is the one nearest the mean arrival at both corners, so one file serves every corner.
set arrivals $views_dir/work/arrival_$views_mode.txt
set file [open $arrivals w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set value [at_mean_arrival $clock]
    set index [lsearch -exact $value -reference_pin]
    if {$index >= 0} {
        set pin [get_full_name [lindex $value $index+1]]
        set value [lreplace $value $index+1 $index+1 "\[get_pins {$pin}\]"]
    }
    puts $file "$clock\t[join $value]"
    puts "views: $views_mode $clock port budgets against [join $value]"
}
close $file
puts "views: $views_mode arrivals in [expr {[clock seconds] - $start}] s"

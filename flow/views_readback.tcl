# Views read back in an empty top

source flow/views_common.tcl
# The constraints set a mode of their own, so this name must differ
set views_mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Read the technology and the cells, as the chip has them, then the block's abstract and model
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_CELL_LEF)
read_lef $views_dir/ondes_plx.lef
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
read_liberty $views_dir/ondes_plx_${views_mode}_$corner.lib
read_verilog $::env(VIEWS_WORK)/readback_top.v
link_design plx_readback_top

# Make a die with room around the block
set block [[ord::get_db_block] findInst u_block]
set master [$block getMaster]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set margin 100
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]

# Make the tracks on the block's own grid
# On the platform's tracks only 51 of the 354 pins lined up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the block
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
puts "views: u_block of $width x $height um placed at $margin $margin, [$block getPlacementStatus]"

# Read the mode's constraints command by command
# read_sdc stops at the first command that fails, and the port budgets name the
# block's own registers as reference pins, which a top does not see.
set sdc [open $views_dir/ondes_plx_$views_mode.sdc]
set command ""
set line_number 0
set failed 0
set loaded 0
set retried 0
while {[gets $sdc line] >= 0} {
    incr line_number
    append command $line "\n"
    if {[regexp {^\s*(#.*)?$} $command]} {
        set command ""
        continue
    }
    if {![info complete $command]} {
        continue
    }
    if {![catch {uplevel #0 $command} message]} {
        incr loaded
    } elseif {[string match {*$outside*} $command] && "-reference_pin" in $::outside} {
        # Give a port budget that fails on its reference pin against the clock at the block's port
        set ::outside [lrange $::outside 0 1]
        uplevel #0 $command
        incr retried
        puts "views: sdc line $line_number against [lindex $::outside 1] at its port: [string trim $command]"
    } else {
        incr failed
        puts "views: sdc line $line_number fails: [string trim $command] ($message)"
    }
    set command ""
}
close $sdc
puts "views: $loaded constraint commands loaded, $retried port budgets moved to the clock ports, $failed failed"

# Propagate the clocks, as behind the chip's clock tree
# With ideal clocks the timer clocks the block's registers at zero and so moves its clock pins
# early by the model's insertion delay (1.28 ns for clk at the slow corner).
set_propagated_clock [all_clocks]

# Keep the chip's derates off the block, whose model carries them already
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
set_timing_derate -early -cell_delay 1.0 [get_cells u_block]

# Time the top, and the ports that the block's own paths were compared on
check_setup -verbose
report_checks -path_delay max -format full -digits 3
report_checks -path_delay min -format full -digits 3
foreach port $::env(VIEWS_COMPARE_PORTS) {
    if {[get_property [get_ports $port] direction] eq "input"} {
        report_checks -from [get_ports $port] -path_delay min_max -format end -digits 3
    } else {
        report_checks -to [get_ports $port] -path_delay min_max -format full -digits 3
    }
}
report_wns -digits 3
report_tns -digits 3
report_tns -min -digits 3
puts "views: $views_mode $corner read back in [expr {[clock seconds] - $start}] s"

# Timing model of one mode and corner

source flow/views_common.tcl
set corner $::env(VIEWS_CORNER)
# The constraints set a mode of their own, so this name must differ
set views_mode $::env(VIEWS_MODE)

# Read this corner's Liberty alone, and the mode's constraints behind the clock tree
# With the slow corner loaded beside it, the fast model took the slow minimum period (8.23 ns for 3.56).
load_timed_block $corner $::env(VIEWS_SDC)

# Log the slack that the model stands for
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Write the model
# The long-life derates reach its checks and periods but not its delay arcs, which
# the next step scales, so this model is an intermediate file.
set model $::env(VIEWS_WORK)/ondes_plx_${views_mode}_${corner}_underated.lib
write_timing_model -library_name ondes_plx_${views_mode}_$corner -cell_name ondes_plx $model
puts "views: $views_mode $corner model $model in [expr {[clock seconds] - $start}] s"

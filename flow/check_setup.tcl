# Constraint check of a stage

source flow/common.tcl
set mode $::env(PNR_MODE)
set stage $::env(PNR_CHECK_STAGE)
load_stage $stage $mode slow

# List unclocked registers, unconstrained endpoints, loops and clock faults
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "check_setup: $mode on $stage done"

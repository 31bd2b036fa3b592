# Design setup

source flow/common.tcl

# Read the views
read_views
read_libraries

# Read the netlist and the functional constraints
read_verilog $::env(PNR_NETLIST)
link_design ondes_plx
read_mode_sdc func

# Count what came in
set block [ord::get_db_block]
set macros [insts_of_master RM_IHPSG13_*]
puts "setup: [llength [$block getInsts]] instances, [llength $macros] SRAM macros"
if {[llength $macros] != 9} {
    error "setup: expected 9 SRAM macros, found [llength $macros]"
}
report_design_area

save_stage setup

# Netlist of a stage

source flow/common.tcl

set stage $::env(PNR_NETLIST_STAGE)
read_libraries
read_db $pnr_dir/$stage.odb

# Write the logic without fill, tap or supply cells
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $pnr_dir/$stage.v
puts "netlist: $pnr_dir/$stage.v"

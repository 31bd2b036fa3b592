# Netlist of the routed block

source flow/views_common.tcl
read_db $::env(VIEWS_ODB)

# Write the logic without fill and decap cells
set netlist $views_dir/ondes_plx.v
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $netlist
puts "views: netlist $netlist in [expr {[clock seconds] - $start}] s"

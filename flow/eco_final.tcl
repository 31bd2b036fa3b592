# Metal-only ECO: final database

source flow/common.tcl
set eco_dir $::env(ECO_DIR)

# Read the spliced design
read_views
read_def $eco_dir/final.def

# Write the database and the netlist
write_db $eco_dir/final.odb
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $eco_dir/final.v
puts "eco_final: done in [expr {[clock seconds] - $stage_start}] s"

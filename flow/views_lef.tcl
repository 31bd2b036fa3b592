# Abstract of the routed block

source flow/views_common.tcl
read_db $::env(VIEWS_ODB)

# Write the abstract with every used layer blocked
# The writer blocks the whole bounding box, so the outline is set to the L afterwards from the DEF.
set abstract $views_dir/work/ondes_plx_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
puts "views: abstract $abstract in [expr {[clock seconds] - $start}] s"

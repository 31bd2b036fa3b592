# Placed layout picture

set pnr_dir $::env(PNR_DIR)
# Read the views
source flow/read_views.tcl
read_views
read_def $pnr_dir/place.def

# Draw cells, macros, pins and the Metal5 straps over the SRAMs
save_image -resolution 2.0 -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal1 false} \
    $pnr_dir/reports/place.png

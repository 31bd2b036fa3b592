# Routed layout picture

set pnr_dir $::env(PNR_DIR)

# Read the views
source flow/read_views.tcl
read_views
read_def $pnr_dir/final.def

# Draw the signal and clock wires over the cells and macros, without the supply straps
save_image -resolution 1.0 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $pnr_dir/reports/final.png

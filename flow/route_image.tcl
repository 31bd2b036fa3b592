# Routed layout picture

set pnr_dir $::env(PNR_DIR)

# Read the views
source flow/read_views.tcl
read_views
read_def $pnr_dir/final.def

# Draw the signal and clock wires over the cells and macros, without the supply straps
# A resolution of 4 um a pixel gives the small picture of the README.
set image [expr {[info exists ::env(PNR_IMAGE)] ? $::env(PNR_IMAGE) : "$pnr_dir/reports/final.png"}]
set resolution [expr {[info exists ::env(PNR_IMAGE_RESOLUTION)] ? $::env(PNR_IMAGE_RESOLUTION) : 1.0}]
save_image -resolution $resolution -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $image

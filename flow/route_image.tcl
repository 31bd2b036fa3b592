# Routed layout picture

set kit_dir $::env(KIT_DIR)
set pnr_dir $::env(PNR_DIR)

# Read the views that the layout was made with
set platform_lef $::env(PLATFORM_DIR)/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master $::env(PNR_MACROS) {
    if {[file exists $platform_lef/$master.lef]} {
        read_lef $platform_lef/$master.lef
    } else {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
}
read_def $pnr_dir/final.def

# Draw the signal and clock wires over the cells and macros, without the supply straps
save_image -resolution 1.0 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $pnr_dir/reports/final.png

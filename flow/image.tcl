# Placed layout picture

set kit_dir $::env(KIT_DIR)
set pnr_dir $::env(PNR_DIR)
# Use the platform's technology and cell views, which the sign-off reads too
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
read_def $pnr_dir/place.def

# Draw cells, macros, pins and the Metal5 straps over the SRAMs
save_image -resolution 2.0 -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal1 false} \
    $pnr_dir/reports/place.png

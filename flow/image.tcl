# Placed layout picture

set kit_dir $::env(KIT_DIR)
set pnr_dir $::env(PNR_DIR)
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $::env(PNR_MACROS) {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $pnr_dir/place.def

# Draw cells, macros, pins and the Metal5 straps over the SRAMs
save_image -resolution 2.0 -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal1 false} \
    $pnr_dir/reports/place.png

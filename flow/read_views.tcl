# Layout views

# Read the technology, cell and SRAM LEF views
# The platform's views are the ones that the sign-off reads too; an SRAM that
# the platform lacks comes from the kit.
proc read_views {} {
    set platform_lef $::env(PLATFORM_DIR)/lef
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $platform_lef/sg13g2_stdcell.lef
    foreach master $::env(PNR_MACROS) {
        if {[file exists $platform_lef/$master.lef]} {
            read_lef $platform_lef/$master.lef
        } else {
            read_lef $::env(KIT_DIR)/sg13g2_sram/lef/$master.lef
        }
    }
}

# Common view steps

set views_dir $::env(VIEWS_DIR)
set kit_dir $::env(KIT_DIR)
set start [clock seconds]
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Read the Liberty of the cells and the SRAMs at the given corners
proc read_corner_libraries {corners} {
    global kit_dir cell_views macro_views
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
        foreach master $::env(PNR_MACROS) {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_views $corner].lib
        }
    }
}

# Open the routed block at one corner behind its clock tree, with that corner's parasitics and a mode's SDC
proc load_timed_block {corner sdc} {
    read_corner_libraries $corner
    read_db $::env(VIEWS_ODB)
    read_spef $::views_dir/ondes_plx_$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

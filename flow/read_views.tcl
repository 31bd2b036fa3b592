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

# Read a routed DEF for one mode and corner with sign-off's parasitics, as sign-off times it
# Returns the path side of the corner, max at the slow one and min at the fast one. With
# tree_built set, the port budgets count from the clock tree's mean arrival.
proc read_routed_timing {def_file spef_dir mode corner {tree_built 0}} {
    set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set views {
        slow {slow_1p08V_125C slow_1p08V_125C max}
        fast {fast_1p32V_m40C fast_1p32V_m55C min}
    }
    lassign [dict get $views $corner] cell_view macro_view side
    read_views
    read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
    foreach master $::env(PNR_MACROS) {
        read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_view.lib
    }
    read_def $def_file
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/ondes_plx_$mode.sdc
    set_propagated_clock [all_clocks]
    set spef $spef_dir/$cell_view.spef
    if {![file readable $spef]} {
        puts "ERROR: $spef not found"
        exit 1
    }
    read_spef $spef
    return $side
}

# Synthesis set-up of the flat and the unit builds

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {1P_512x64 2P_256x32 1P_256x64} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count [dict get $options threads]

# Keep the plain clock gate and the delay cells out of the logic
set_dont_use {sg13g2_lgcp_1 sg13g2_dlygate*}

# Free the scan clock gate, which the kit bars and plx_clock_gate instantiates
unset_dont_use sg13g2_slgcp_1

# Keep every register as the RTL names it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synthesis of ondes_plx

set options [dict merge {top ondes_plx lanes 4 threads 8 clock_gating 0 longlife build/longlife} $argv]
set out [dict get $options out]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# Read the slow corner, macros last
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

# Infer clock gates only where asked, since their test pin is tied off
if {[dict get $options clock_gating]} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
}

# Read the RTL
set sources {}
foreach line [split [string trim [read [open [dict get $options files]]]] "\n"] {
    lappend sources [string trim $line]
}
read_rtl -top [dict get $options top] -parameter LANES=[dict get $options lanes] -unit_per_file {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff -read_dir [file normalize [dict get $options longlife]] [dict get $options sdc]

# Build
synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist $out/[dict get $options top].v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_worst_slack -max > $out/worst_slack.rpt
report_estimate -path_count 10 > $out/estimate_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.rpt

# Synthesis of ondes_plx

set options [dict merge {top ondes_plx lanes 4 threads 8 clock_gating 0 longlife build/longlife} $argv]
set out [dict get $options out]
file mkdir $out

# Read the libraries and set the cell and register rules
source tools/synth_setup.tcl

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

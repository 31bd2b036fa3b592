# Synthesis of ondes_plx by unit

set options [dict merge {top ondes_plx lanes 4 threads 4 longlife build/longlife} $argv]
set out [dict get $options out]
file mkdir $out

# Read the libraries and set the cell and register rules as the flat build does
source tools/synth_setup.tcl

# Keep every module, with logic still optimised across the borders
# The cells are then grouped into the modules that they serve, so the units add up to nearly the flat
# count rather than to the larger sum of units built apart.
set_keep_hierarchy -all -across

# Read the RTL
set sources {}
foreach line [split [string trim [read [open [dict get $options files]]]] "\n"] {
    lappend sources [string trim $line]
}
read_rtl -top [dict get $options top] -parameter LANES=[dict get $options lanes] -unit_per_file {*}$sources

# Copy the functional constraints with the kept levels' names
# The constraints name cells by their flat names (ssr_cdc.write_gray), which a kept level spells with a
# slash (ssr_cdc/write_gray). Unrenamed, the crossing bounds are dropped and the clock is missed, which
# adds some 250 buffers. The long-life fragment is copied beside them for the relative path that reads it.
set sdc [file normalize [dict get $options sdc]]
set copy $out/sdc/constraints
file mkdir $copy $out/sdc/build/longlife
file copy -force [file normalize [dict get $options longlife]]/longlife.sdc $out/sdc/build/longlife
set levels {ssr_cdc. ssr_cdc/ sync_write_gray. sync_write_gray/ sync_read_gray. sync_read_gray/
    sync_read_alive. sync_read_alive/ sync_ssr_read_reset. sync_ssr_read_reset/}
foreach file [glob [file dirname $sdc]/*.sdc] {
    set stream [open $file]
    set text [string map $levels [read $stream]]
    close $stream
    set stream [open $copy/[file tail $file] w]
    puts -nonewline $stream $text
    close $stream
}
read_sdc -read_dir /opt/signoff -read_dir $out/sdc/build/longlife $copy/[file tail $sdc]

# Build
synthesize

# Write the hierarchical netlist and the counts by module
write_netlist $out/[dict get $options top].v
report_cell_usage > $out/cells.rpt
report_results > $out/results.rpt

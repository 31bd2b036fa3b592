# Scan flip-flops

source flow/common.tcl
# Read no constraints: the swap would drop the exceptions on the flip-flops that it replaces.
load_stage floorplan none

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flip-flops first, since the swap makes new instances
set flops {}
foreach inst [$block getInsts] {
    set twin [scan_master_of [$inst getMaster]]
    if {$twin ne ""} {
        lappend flops $inst $twin
    }
}

# Swap each one for its scan twin under the same name and nets
# The masters differ in their pins, so each flop is made anew rather than swapped in place.
# SCE goes to scan_en now, and SCD stays open until the chains are stitched.
set swapped [dict create]
foreach {inst twin} $flops {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    dict incr swapped "[[$inst getMaster] getName] -> [$twin getName]"
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
}
dict for {swap count} $swapped {
    puts "scan: $count x $swap"
}

# Check that no plain flip-flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[scan_master_of [$inst getMaster]] ne ""} {
        incr plain
    }
}
if {$plain} {
    error "scan: $plain flip-flops are not scan flip-flops"
}
puts "scan: [expr {[llength $flops] / 2}] flip-flops swapped"

save_stage scan

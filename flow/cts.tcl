# Clock trees

source flow/common.tcl
load_stage stitch func

set block [ord::get_db_block]
set clocks {clk clk_reg ssr_clk}

# Take the SRAM clock pins off their clocks for the tree
# The tree builder would give the macros a branch of their own, clocked apart from their read and write
# registers. The pins are hung on the register tree's leaves once it stands.
set macro_clock_pins {}
foreach macro [insts_of_master RM_IHPSG13_*] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || $net eq "NULL"} {
            continue
        }
        set port [lindex [$net getBTerms] 0]
        if {$port eq "" || [$port getName] ni $clocks} {
            error "cts: [$macro getName] is clocked from [$net getName], not straight from a clock port"
        }
        lappend macro_clock_pins $iterm [$port getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] SRAM clock pins held back"

# Build the trees
# Leaves take at most eight sinks, the kit's fanout limit, which holds on clocks too.
set_routing_layers -clock Metal4-Metal5
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none

# List the clock nets from the ports down as {net clock gated leaf}
# A leaf net reaches a register, latch or macro clock pin. Nets behind a clock gate are marked gated.
proc clock_nets {} {
    global block clocks
    set found {}
    foreach clock $clocks {
        set nets [list [[$block findBTerm $clock] getNet] 0]
        while {[llength $nets]} {
            set next {}
            foreach {net gated} $nets {
                set leaf 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
                        set leaf 1
                        continue
                    }
                    set behind [expr {$gated || [$master findMTerm GCLK] ne "NULL"}]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet] $behind
                        }
                    }
                }
                lappend found [list $net $clock $gated $leaf]
            }
            set nets $next
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Hang each SRAM clock pin on the nearest ungated leaf of its clock that has room for one more sink
set tree [clock_nets]
foreach {iterm clock} $macro_clock_pins {
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_distance 0
    foreach entry $tree {
        lassign $entry net net_clock gated leaf
        set driver [net_driver $net]
        if {$net_clock ne $clock || $gated || !$leaf || $driver eq "" || [llength [$net getITerms]] > 8} {
            continue
        }
        lassign [$driver getAvgXY] - driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $clock has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# Give the trunks the double-width, double-spacing rule, and keep the leaves on the default one
source $::env(PNR_CLOCK_NDR)
set trunk_count 0
foreach entry [clock_nets] {
    lassign $entry net clock gated leaf
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_count
    }
}
puts "cts: clock_trunk rule on $trunk_count trunk nets"

# Time the ports against the tree
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
sram_hold_margin

# Repair setup and hold over both corners
estimate_parasitics -placement
report_clock_skew
repair_timing -setup
repair_timing -hold -hold_margin 0.0

# Legalize
detailed_placement
check_placement -verbose

# Report the slack over both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area

save_stage cts

# Clock trees

source flow/common.tcl
load_stage spares func

set block [ord::get_db_block]
set clocks {clk clk_reg ssr_clk}

# Detach the SRAM clock pins
# The tree builder would give the macros a branch of their own, clocked apart from their read and write
# registers, so the pins are hung on the register tree's leaves once it stands.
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
# The kit's fanout limit of 8 holds on clocks too. Leaves take seven sinks, so that every leaf beside an
# SRAM has room for its clock pin, and the slew aim of 0.16 ns at the slow corner keeps register clock
# pins under 150 ps at the typical one.
set_routing_layers -clock Metal4-Metal5
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.15 -max_slew 0.16 -apply_ndr none

# Hold the spare flip-flops, now that the tree stands
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# List the clock nets
# Each entry is {net clock gated leaf}. A leaf net reaches a register, latch or macro clock pin.
proc clock_nets {} {
    global block clocks
    set found {}
    set seen {}
    foreach clock $clocks {
        set nets [list [[$block findBTerm $clock] getNet] 0]
        while {[llength $nets]} {
            set next {}
            foreach {net gated} $nets {
                if {[dict exists $seen $net]} {
                    continue
                }
                dict set seen $net 1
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

# Split clock nets over the fanout limit
# The tree builder can leave more than eight loads at a root that feeds clock gates. The driver keeps as
# many loads as it can, so that the fewest branches get later.
foreach entry [clock_nets] {
    set net [lindex $entry 0]
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [$master getName]]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set total [llength $loads]
    if {$total <= 8} {
        continue
    }
    for {set buffers 1} {$total - (8 - $buffers) > 8 * $buffers} {incr buffers} {}
    set moved [lrange $loads [expr {8 - $buffers}] end]
    for {set first 0} {$first < [llength $moved]} {incr first 8} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lrange $moved $first [expr {$first + 7}]]] \
            -buffer_name clock_split -net_name clock_split
    }
    puts "cts: [$net getName] drove $total loads, split behind $buffers buffers"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Hang the SRAMs on nearby leaves
# Each SRAM clock pin goes to the nearest ungated leaf of its clock with room for it. A leaf takes one SRAM
# at most, and its driver is sized up to sg13g2_buf_8 for the macro's pin load, which would otherwise slow
# the edges at the leaf's registers.
set tree [clock_nets]
set taken {}
set strong [[ord::get_db] findMaster sg13g2_buf_8]
foreach {iterm clock} $macro_clock_pins {
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_distance 0
    foreach entry $tree {
        lassign $entry net net_clock gated leaf
        set driver [net_driver $net]
        if {$net_clock ne $clock || $gated || !$leaf || $driver eq "" || $net in $taken
                || [llength [$net getITerms]] > 8} {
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
    lappend taken $best
    set driver [[net_driver $best] getInst]
    if {[[$driver getMaster] getWidth] < [$strong getWidth]} {
        $driver swapMaster $strong
    }
    puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# Rule the trunks
# Every clock net but the leaves gets the double-width, double-spacing rule.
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

# Repair the test control nets
# The tree builder moves the clock gates, which stretches their test enable nets. These carry constants
# under case analysis, which repairs pass over, so the analysis is lifted here and comes back with the
# constraints below.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Time the ports against the tree
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
sram_hold_margin
clock_pair_hold_margin

# Repair setup and hold
estimate_parasitics -placement
report_clock_skew
repair_timing -setup
repair_timing -hold -hold_margin 0.0

# Legalize
detailed_placement
check_placement -verbose

# Report the slack
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area

save_stage cts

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
# Each entry is {net clock gated leaf}. A leaf net reaches a register, latch or macro clock pin and drives
# no buffer or gate; every other net is a trunk.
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
                set queued [llength $next]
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
                if {[llength $next] > $queued} {
                    set leaf 0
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

# Hang the plot FIFO on a nearby leaf
# An SRAM clock pin planned as "leaf" goes to the nearest ungated leaf of its clock with room for it. A leaf
# takes one SRAM at most, and its driver is sized up to sg13g2_buf_8 for the macro's pin load, which would
# otherwise slow the edges at the leaf's registers.
set plan {}
foreach entry [sram_clock_plan] {
    lassign $entry inst pin term
    dict set plan $inst/$pin $term
}
set tree [clock_nets]
set taken {}
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set advanced {}
foreach {iterm clock} $macro_clock_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $plan $name]} {
        error "cts: $name has no entry in flow/sram_clocks.tsv"
    }
    if {[dict get $plan $name] ne "leaf"} {
        lappend advanced $iterm $clock [dict get $plan $name]
        continue
    }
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
        error "cts: no leaf of $clock has room for $name"
    }
    $iterm connect $best
    lappend taken $best
    set driver [[net_driver $best] getInst]
    if {[[$driver getMaster] getWidth] < [$strong getWidth]} {
        $driver swapMaster $strong
    }
    puts [format "cts: %s on leaf %s, %.0f um from its driver" $name [$best getName] [microns $best_distance]]
}

# Find the read registers of an SRAM port
# They take the port's read data straight or through buffers that repair added.
proc read_registers {macro port} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set inst [$load getInst]
                    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                        lappend registers $inst
                    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $registers]
}

# Trace a clock net up to its port, as {net inverted gated} entries from the net itself upwards
# inverted marks a net behind an odd count of inverters, gated a net behind a clock gate.
proc clock_path_up {net} {
    set chain {}
    while {1} {
        set driver [net_driver $net]
        set chain [linsert $chain 0 [list $net $driver]]
        if {$driver eq ""} {
            break
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            error "cts: no clock input on [[$driver getInst] getName]"
        }
        set net [$input getNet]
    }
    set path {}
    set inverted 0
    set gated 0
    foreach link $chain {
        lassign $link net driver
        if {$driver ne ""} {
            set master [[$driver getInst] getMaster]
            if {[string match sg13g2_inv_* [$master getName]]} {
                set inverted [expr {!$inverted}]
            }
            if {[$master findMTerm GCLK] ne "NULL"} {
                set gated 1
            }
        }
        set path [linsert $path 0 [list $net $inverted $gated]]
    }
    return $path
}

proc rise_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc driver_pin {net} {
    set driver [net_driver $net]
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Hang each advanced SRAM on a clock buffer of its own
# The read data leaves an SRAM late in the cycle, so its clock pin is driven by a buffer of its own, fed
# from a net of the tree that its clock reaches before the read registers' leaves. The clock term of a
# read register is its early arrival less the SRAM's late arrival, with the credit of the path that the
# two share, and the SRAM's term is the least over its registers. The feed is the net nearest the pin,
# ungated and uninverted and with room for one more load, whose term reaches the plan, those within
# 0.3 ns of it first, judged at the slow corner with the derates of the constraints.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set early_over_late [expr {0.95 / 1.113}]
set buffer_delay 0.25
set term_spread 0.3

# Time the tree's nets once
set tree [clock_nets]
set net_arrival {}
set net_path {}
foreach entry $tree {
    lassign $entry net net_clock gated leaf
    if {[net_driver $net] eq ""} {
        continue
    }
    dict set net_arrival $net [rise_arrival [driver_pin $net]]
    dict set net_path $net [clock_path_up $net]
}

# Term of a feed against the registers, for an SRAM clock arriving at sram_arrival
proc feed_term {net sram_arrival registers} {
    global net_arrival net_path early_over_late
    set up [lmap entry [dict get $net_path $net] {lindex $entry 0}]
    set term ""
    foreach {register_arrival register_path} $registers {
        set shared 0.0
        foreach above $up {
            if {$above in $register_path && [dict exists $net_arrival $above]} {
                set shared [dict get $net_arrival $above]
                break
            }
        }
        set this [expr {$early_over_late * ($register_arrival - $shared) - ($sram_arrival - $shared)}]
        if {$term eq "" || $this < $term} {
            set term $this
        }
    }
    return $term
}

set sram_buffer_count 0
set advance_report {}
foreach {iterm clock term} $advanced {
    set macro [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name "[$macro getName]/$pin"
    set registers {}
    foreach register [read_registers $macro [string index $pin 0]] {
        set clock_net [[$register findITerm CLK] getNet]
        lappend registers [rise_arrival "[$register getName]/CLK"] \
            [lmap entry [clock_path_up $clock_net] {lindex $entry 0}]
    }
    if {![llength $registers]} {
        error "cts: no read registers found for $name"
    }

    # List the feeds whose estimated term falls in the window, nearest first
    lassign [$iterm getAvgXY] - x y
    set candidates {}
    foreach entry $tree {
        lassign $entry net net_clock gated leaf
        if {$net_clock ne $clock || $gated || ![dict exists $net_path $net]
                || [lindex [dict get $net_path $net] 0 1] || [llength [$net getITerms]] > 8} {
            continue
        }
        set estimate [feed_term $net [expr {[dict get $net_arrival $net] + $buffer_delay}] $registers]
        if {$estimate < $term} {
            continue
        }
        lassign [[net_driver $net] getAvgXY] - driver_x driver_y
        set wide [expr {$estimate > $term + $term_spread}]
        lappend candidates [list $wide [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    if {![llength $candidates]} {
        error "cts: no ungated, uninverted clock net with room gives $name a term of $term ns"
    }
    set candidates [lsort -integer -index 0 [lsort -integer -index 1 $candidates]]

    # Add the buffer
    set buffer [odb::dbInst_create $block $strong sram_clock_buffer_$sram_buffer_count]
    set output [odb::dbNet_create $block sram_clock_$sram_buffer_count]
    incr sram_buffer_count
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $iterm connect $output

    # Feed it from the nearest candidate whose built term reaches the plan
    # The buffer stands beside the feed's driver, so that the ruled trunk stays short and the run to the
    # SRAM, through the history channels too, is a leaf wire of default width.
    set built ""
    foreach candidate [lrange $candidates 0 39] {
        lassign $candidate - distance net
        lassign [[net_driver $net] getAvgXY] - driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set built [feed_term $net [rise_arrival $name] $registers]
        puts [format "cts: %s fed from %s, %.0f um away: clock term %.2f ns" $name [$net getName] \
            [microns $distance] $built]
        if {$built >= $term} {
            break
        }
        [$buffer findITerm A] disconnect
    }
    if {[[$buffer findITerm A] getNet] eq "NULL"} {
        error "cts: none of the 40 feeds tried gives $name its planned term of $term ns"
    }
    lappend advance_report [list $name $term [[$buffer findITerm A] getNet] $registers [$output getName]]
}

# Report the built clock terms
estimate_parasitics -placement
foreach entry $advance_report {
    lassign $entry name term feed registers net_name
    puts [format "cts: %s on %s from %s, %d read registers, clock term planned %.2f built %.2f ns" \
        $name $net_name [$feed getName] [expr {[llength $registers] / 2}] $term \
        [feed_term $feed [rise_arrival $name] $registers]]
}
unset_propagated_clock [all_clocks]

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
clock_pair_setup_margin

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
